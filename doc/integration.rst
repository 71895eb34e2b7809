Integrating athabasca
=====================

The block `athabasca` is the Athabasca-HWS scheduler as one flat hard macro
in ASAP7. Its die is 129.492 x 207.36 um, with 1,022 signal pins on M4 and M5
at the die edge and its supply on M9 straps over the whole block. It runs on
`core_clk` and on the asynchronous APB clock `apb_pclk`, and contains its own
clock tree, reset synchronizers and eight scan chains.

The block is delivered in two revisions with the same outline, pins and
macro placement. The base revision schedules by guaranteed share. The final
revision adds share lending, which software enables with CONTROL bit 1
(LEND). With LEND at 0 the final revision behaves as the base revision at
every port, cycle for cycle, apart from the lending registers. Either
revision can therefore be placed in the same slot of the chip, and the
choice between them is made by swapping the views. The ports and registers
are given in *Ports and registers of athabasca*, and the behaviour behind
them in the *Athabasca-HWS specification*.

Times are given in ps, capacitances in fF and lengths in um, as in the kit's
libraries and in the delivered constraints.

Clocks
------

=========  ======  ===================================  =======================
Clock      Pin     func                                 shift
=========  ======  ===================================  =======================
core_clk   south   1111 ps (900 MHz)                    10 ns (100 MHz)
apb_pclk   west    10 ns (100 MHz), asynchronous to     10 ns (100 MHz), in
                   core_clk                             phase with core_clk
=========  ======  ===================================  =======================

In `func` the two clocks have no relation of phase or frequency. Every
signal that crosses between them passes a two-flop synchronizer, or is held
stable under a synchronized request and acknowledge. The block's constraints
bound each crossing to 1111 ps without clock latency and give it no hold
check, so the top needs no timing between the two clocks at this block. In
`shift` both clocks come from the tester's shift clock. Chain 0 starts on
`apb_pclk` flops and passes a lockup latch before its `core_clk` flops, so
the chains also shift correctly with `apb_pclk` up to 1 ns ahead of
`core_clk`, which the scan shift check confirms.

The block was closed with 33 ps of setup and 8 ps of hold uncertainty on both
clocks, a derate of 0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on
the SRAM macros. Its clock tree starts at the pin. The timing models give the
insertion delay of each clock as its shortest and longest clock tree path to
any clock pin of the block, SRAM macros and clock gates included. For the
rising edge they read as follows in the views of run route-13, which is
`make signoff` of both revisions from a clean checkout of commit 50b6637.

=========  ======  ============  ============
Clock      Corner  Base          Final
=========  ======  ============  ============
core_clk   SS      333 to 570    319 to 516
core_clk   TT      250 to 420    237 to 382
core_clk   FF      201 to 336    190 to 306
apb_pclk   SS      416 to 429    394 to 411
apb_pclk   TT      308 to 318    292 to 305
apb_pclk   FF      244 to 252    231 to 243
=========  ======  ============  ============

The port budgets count from the mean clock arrival at the registers of
`core_clk`. The table gives that mean, the farthest port register from it
and the lead of the SRAM clock pins ahead of it (run route-13). The mean and
the port registers are taken from the sign-off check `clocks`, the SRAM lead
from the clock report of the ECO stage.

========  ======  ============  ===================  ==============
Revision  Corner  Mean arrival  Worst port register  SRAM lead
                                from the mean
========  ======  ============  ===================  ==============
base      SS      434.2         54.4                 60.4 to 82.8
base      TT      322.5         38.8                 45.8 to 62.8
base      FF      260.4         30.0                 37.7 to 52.5
final     SS      417.5         45.4                 61.7 to 82.4
final     TT      309.5         34.8                 48.6 to 62.2
final     FF      249.2         29.2                 41.8 to 52.2
========  ======  ============  ===================  ==============

To use the port budgets as they stand, the top clocks the block's
`core_clk` pin earlier than the neighbours' registers by the mean arrival of
the table. A top that times the block through its Liberty view needs no
such correction, because the timing models already contain the insertion
delay.

Resets
------

Each clock domain has its own active-low reset pin, `core_rst_n` for
`core_clk` and `apb_presetn` for `apb_pclk`. Both edges of each pin pass a
two-flop synchronizer in its own clock, and the registers behind it are reset
synchronously, so the clock must run while the pin is low. Each pin must be
held low for at least three cycles of its clock. The cycle counts at the
ports are given in *Ports and registers of athabasca*, section Reset at the
ports.

The neighbours on the dispatch, pipe-state and AXI4 interfaces must be reset
by `core_rst_n` together with the block, as AXI requires of ARESETn. The
host's doorbell interface is not reset with it and sees `db_ready` low
instead. The two resets can be released in either order, and either domain
can be reset alone. The APB slave refuses every access with `apb_pslverr`
high during a core reset and until 32 `core_clk` cycles after it, which is
up to about eight `apb_pclk` cycles after `core_rst_n` rises.

The scheduler leaves a core reset disabled and, in the final revision, with
LEND at 0. Software writes the shares, time slices, descriptors and
save-area base, then sets CONTROL bit 0, and sets bit 1 if lending is wanted.
An APB reset alone changes neither bit.

In `test_mode` the synchronizers are bypassed and the pins reset the
registers directly. During shift both pins are held high.

Port budgets
------------

Every port on `core_clk` is registered at the pin. The budget of an
interface is the input and output delay that it leaves to the neighbour,
counted from the mean clock arrival at the registers of its clock. The flow
balances the port registers after the clock tree is built and keeps the
clock at every port register within 5% of the period (55.6 ps) of that mean
at each corner. The budgets therefore hold at the port registers themselves.
The block uses the rest of the period less the setup uncertainty.

==============  =====  ========  ======  ==========================
Interface       Edge   Clock     Budget  Left in the block
==============  =====  ========  ======  ==========================
doorbell        west   core_clk  555     1111 - 555 - 33 = 523
dispatch        east   core_clk  444     1111 - 444 - 33 = 634
pipe-state      east   core_clk  500     1111 - 500 - 33 = 578
AXI4 master     north  core_clk  611     1111 - 611 - 33 = 467
APB             west   apb_pclk  4000    10000 - 4000 - 33 = 5967
==============  =====  ========  ======  ==========================

The minimum input and output delay is 0 at every port. An input may change
from the mean clock edge on, and an output is held only until that edge. Any
hold time of the neighbour's registers must be met on the neighbour's side.
The block was closed with the drive of a BUFx4_ASAP7_75t_R at every input and
a load of 5 fF at every output.

The reset pins are asynchronous in `func` and reach only the first stage of
their synchronizers. Each is bounded from the pin, without clock latency, to
one period of its own clock: 1111 ps for `core_rst_n` and 10 ns for
`apb_presetn`. In `func`, `scan_in[7:1]` and `scan_out` keep a budget of
4 ns with a multicycle of nine `core_clk` periods for setup and eight for
hold, which rests on the two scan rules of section Scan. In `shift` every
port has a budget of 4 ns of the 10 ns period.

Pins
----

The pins are placed by edge, each interface beside the logic that it feeds.
Positions are pin centres from the lower-left corner of the die, on the west
and east edges in y and on the north and south edges in x, as read from the
abstract of the base revision in run route-10.

=====  =====  ========================================  ====  ================
Edge   Layer  Interface                                 Pins  Span
=====  =====  ========================================  ====  ================
west   M4     APB, with `apb_pclk` and `apb_presetn`    87    2.2 to 39.8
west   M4     doorbell                                  44    65.6 to 112.5
east   M4     dispatch (map, update and idle)           173   41.3 to 136.8
east   M4     pipe-state save                           137   143.1 to 173.6
east   M4     pipe-state restore                        137   173.8 to 204.3
north  M5     AXI4 master                               424   10.1 to 124.4
south  M5     `scan_in[7:0]`                            8     11.1 to 53.7
south  M5     `core_clk`, `core_rst_n`, `scan_en`,      4     60.3 to 69.2
              `test_mode`
south  M5     `scan_out[7:0]`                           8     75.8 to 118.4
=====  =====  ========================================  ====  ================

The pin positions are frozen with the outline, and the final revision has
the same pins in the same places. `make check-frozen` holds every pin of the
final revision to the base revision's by name, layer and position, and
every macro by name, position and orientation. It passed on the signed
databases of run route-13 (`FROZEN PASS`, the outline, 1,024 pins and 10
macros), and the sign-off check `frozen` of the final revision passed on
pins, pin order and outline.

Supply
------

The block has one supply, VDD, at 0.7 V nominal (0.63 V at SS and 0.77 V at
FF), and its ground VSS. Both are pins on M9, as straps 2.2 um wide that run
north to south over the whole core, at a pitch of 6.48 um for each net. The
block is taken to be fed through micro-bumps that land on these straps. The
bumps stand in rows 25 um apart that alternate between VDD and VSS, with one
bump every 40 um along a row, and the rows of each net are staggered by 20
um. Each bump's pad is 16 um square and lands on the M9 straps of its own
net under it, which gives twelve bumps for each net over the block. The
grid and its feed are given in the *Athabasca-HWS specification*, section
Power.

The static IR drop of the block is limited to 3% of 0.63 V (18.9 mV) on each
rail, counted from the bump pads to the cells. This is the block's share of
the chip's limit. The drop ahead of the pads, in the bumps, the interposer
and the package, belongs to the chip and adds to it. The chip must hold its
own part within what its limit leaves after this share.

The figures below come from the sign-off checks `ir` and `power` of run
route-13, at SS on the bench's workload run. Each 256x64 macro is taken at
4 mW and each 256x32 macro at 2.5 mW on top of the power that its Liberty
view gives. The macro part is therefore an upper bound, and every figure in
the table is an estimate.

========================  ================  ================
Item                      Base              Final
========================  ================  ================
IR drop, VDD              1.81% (11.4 mV)   1.82% (11.5 mV)
IR drop, VSS              1.75% (11.0 mV)   1.76% (11.1 mV)
power                     73.6 mW           75.4 mW
of which in the macros    59.6 mW           59.6 mW
========================  ================  ================

Scan
----

===========  ===  =====  ======================================================
Port         Dir  Width  Use
===========  ===  =====  ======================================================
scan_en      in   1      high while the chains shift, low in functional mode
test_mode    in   1      high in every test mode, bypasses the reset
                         synchronizers
scan_in      in   8      chain inputs, without effect while `scan_en` is low
scan_out     out  8      chain outputs, valid only while the chains shift
===========  ===  =====  ======================================================

Every flop of the block is a scan flop on one of eight chains. Each flop has
only an inverting output, so a chain inverts when its length is odd. Chain 0
starts with the `apb_pclk` flops, followed by a lockup latch and the
`core_clk` flops. The scan shift check (`make check-scan-shift`) of run
route-13 found these chains.

========  =======  =====  ==============  ======================================
Revision  Chain    Flops  Polarity        Clocks
========  =======  =====  ==============  ======================================
base      0        1384   non-inverting   90 `apb_pclk` flops, lockup latch,
                                          1294 `core_clk` flops
base      1 to 5   1384   non-inverting   `core_clk`
base      6, 7     1383   inverting       `core_clk`
final     0        1509   inverting       90 `apb_pclk` flops, lockup latch,
                                          1419 `core_clk` flops
final     1 to 4   1509   inverting       `core_clk`
final     5 to 7   1508   non-inverting   `core_clk`
========  =======  =====  ==============  ======================================

A shift runs as follows:

1. Hold `core_rst_n` and `apb_presetn` high, and set `test_mode` and
   `scan_en` high.
2. Run `core_clk` and `apb_pclk` together at 10 ns, in phase.
3. Drive each `scan_in` within 4 ns after the rising edge, and sample each
   `scan_out` in the last 4 ns before the next rising edge.
4. Shift for a load or an unload as many cycles as the longest chain has
   flops, with a leading pad bit on each shorter chain. The first bit that
   enters chain i leaves `scan_out[i]` exactly the chain's length in cycles
   later.

`scan_en` is held by case analysis in both modes, and its net to every scan
flop and clock gate is timed in neither. The tester must therefore hold
`scan_en` steady for several shift periods on each side of a change, to let
every scan flop and clock gate settle before the next clock edge.

Two rules hold at the scan ports outside shift. While `scan_en` is low,
`scan_in` has no effect on the block, which `make check-scan-ports` proves on
the routed netlist. In functional mode each `scan_out` bit follows a
functional flop and can change on any `core_clk` edge. The chip must not
sample `scan_out` then. No check inside the block can confirm the second
rule, and the multicycle on `scan_out` in `func` rests on it.

Share lending
-------------

The final revision adds share lending. A VF that leaves part of its share
unused lends it to the VFs with queues waiting, by weight of their shares,
and takes it back as soon as a queue of its own waits again. The rules are
given in the *Athabasca-HWS specification*, section Share lending (final
revision). Lending adds no pin. It is controlled and observed through these
registers of the APB slave.

==============  ==============  ======  =====  ======================================
Address         Register        Access  Reset  Contents
==============  ==============  ======  =====  ======================================
0x3300, bit 1   CONTROL.LEND    RW      0      lend enable
0x3340 + 4v     LEND_STATE[v]   RO      0      allowance, lender and wanting flags,
                                               slots in use of VF v
0x3380 + 4v     LEND[v]         RO/WC   0      take-back and borrow counts of VF v
0x33C0          LEND_POOL       RO      0      lend pool and weight
==============  ==============  ======  =====  ======================================

In the base revision CONTROL bit 1 reads 0 and ignores writes, and the other
three registers are undecoded. An access to them is refused with
`apb_pslverr`. LEND is cleared by a core reset and kept through an APB reset.

LEND may be changed while traffic runs. The decision in the cycle in which
the core sees the write still uses the old setting.

* Setting LEND starts lending over the following cycles. A VF without
  waiting queues can lend from the first scheduler tick after the write. The
  lending state is formed for one VF per cycle, so the pool and weight follow
  once per sweep of sixteen cycles, and each allowance moves to its target in
  one write. Every field of LEND_STATE and LEND_POOL settles within 50 cycles
  of the last change of its inputs. From the first decision after the core
  sees the write, a VF below its share can take a running slot from a VF
  above its share, with a save. The cycles are given in the *Athabasca-HWS
  specification*, section Share lending (final revision).
* Clearing LEND stops lending and take-backs of running slots from the next
  cycle, and clears the allowances, pool and weight. The decisions of the two
  cycles after the one in which the core sees the write can still lend a slot
  each. Slots already lent stay with their borrowers until they go idle or
  over budget, as after a lowered share. The counters keep their values.

Take-backs of running slots are saves that the base revision does not make,
so with LEND at 1 the AXI4 master and the save channel can carry more
switches for the same workload.

Views
-----

Each revision is built by its own flow variant, and its views are written
from the signed database of its ECO stage into a folder of its own. `make
views` builds the base revision's views and `make final-flow` the final
revision's, and both run the earlier stages first where their inputs have
changed. `make signoff` builds both. Views are built and never committed.

========  =================================================  ==============================
Revision  Views folder                                       Sign-off configuration
========  =================================================  ==============================
base      `build/athabasca/results/asap7/athabasca/eco/`     `signoff/athabasca.toml`
          `views`
final     `build/athabasca_final/results/asap7/athabasca/`   `signoff/athabasca_final.toml`
          `eco/views`
========  =================================================  ==============================

Both folders hold the same files under the same names, and the module name
is `athabasca` in both.

====================  ===============================================  ======  =====
File                  Contents                                         Corner  Mode
====================  ===============================================  ======  =====
athabasca.gds         the layout, with the kit's standard cells        all     all
                      merged in
athabasca.lef         abstract: pins, the M9 supply straps, and every  all     all
                      layer from M1 to M9 blocked over the die
athabasca_ss.lib      timing model at 0.63 V and 100 C                 SS      func
athabasca_tt.lib      timing model at 0.70 V and 25 C                  TT      func
athabasca_ff.lib      timing model at 0.77 V and 0 C                   FF      func
athabasca.v           netlist, without supply pins and without tap,    all     all
                      fill and decap cells
athabasca_ss.spef     parasitics of the routed block                   SS      all
athabasca_tt.spef     the same parasitics                              TT      all
athabasca_ff.spef     the same parasitics                              FF      all
athabasca_func.sdc    constraints of functional operation              all     func
athabasca_shift.sdc   constraints of scan shift                        all     shift
====================  ===============================================  ======  =====

Each timing model is written in an OpenROAD session that has only its own
corner's libraries loaded, from the routed parasitics, with the clock tree
propagated. The constraints are read without the driving cell of the inputs,
so each input arc starts at the pin and the top adds its own driver. Each
model's header marks its figures through the SRAM macros as estimates. The
final revision's models time the lending logic whatever the value of LEND,
because the constraints do not hold the register.

The three SPEF files are the extraction that the ECO stage makes with the
kit's OpenRCX rules. Those rules hold a single process corner, so the three
files contain the same resistances and capacitances. They equal the
sign-off command's SS, TT and FF extraction of the same database apart from
the date line, and they are rebuilt by make without the sign-off command.

The constraints are written by OpenSTA from the flow's constraints of each
mode, with ideal clocks. They contain only numbers, ports and library cells,
and read without the flow or the sign-off installation. In them each port
delay counts from the ideal clock edge, which stands for the mean clock
arrival at the registers.

Sign-off status
---------------

Only `SIGNOFF PASS` from `signoff run` with a revision's configuration signs
that revision off. The results of run route-13 (release 1.1) are these.

=================================  ==================  ==================
Item                               Base                Final
=================================  ==================  ==================
verdict in the clean run           `SIGNOFF PASS`      `SIGNOFF PASS`
verdict with `--release`           `SIGNOFF PASS`      `SIGNOFF PASS`
checks passed                      30 (4 n/a)          31 (3 n/a)
setup at SS, func                  +17.2 ps            +13.7 ps
hold at FF, func                   +1.39 ps            +4.11 ps
hold at FF, shift                  +0.83 ps            +4.11 ps
port skew of `core_clk` at SS      54.4 ps             45.4 ps
(limit 55.6 ps)
clock slew at TT (limit 60 ps)     33.5 ps             32.7 ps
IR drop, DRC, LVS, routing         pass                pass
outline, pins and macros frozen    not applicable      pass
project's own checks               7 of 7              8 of 9
=================================  ==================  ==================

The checks that had nothing to judge are the antenna rules (the kit has
none), rebuilt views (none is committed), levels (no hardened block inside)
and, for the base revision, the frozen layout. The project's own checks are
the scan shift, the scan port proof, the four-state reset, the floorplan
script, the SLVT share and the equivalence proofs, and for the final
revision the frozen layout and its two damage cases. The final revision's
floorplan script fails on its routed utilization, 58.7% against at most
56%. The base revision's figures equal those of release 1.0 (route-10).

Known limits
------------

* The base revision's port registers of `core_clk` lie up to 54.4 ps from
  the mean at SS against 55.6 ps (run route-13). The hold slack at FF is
  +1.39 ps in `func` and +0.83 ps in `shift` in the base revision and
  +4.11 ps in the final revision. The block adds no hold margin for the top beyond the 8 ps
  of hold uncertainty.
* The final revision's SRAM clock pins lead the mean register arrival by
  61.7 to 82.4 ps at SS, within the base revision's 60 to 83 ps that the
  *Athabasca-HWS specification* gives as design values (section Timing
  budgets, SRAM).
* The kit's SRAM models are typical only, so every figure of a path through
  the SRAM macros at SS and FF is an estimate. The macros are the kit's
  abstract fakeram cells, and the GDS holds no layout for them.
* The IR drop and power at the macros are upper bounds, because sign-off
  adds each macro's assumed power to the power that its Liberty view gives.
* The timing models cover `func` only. `scan_en` and `test_mode` are held
  constant in every mode and have no arcs, and the direct reset path of
  `test_mode` is not modelled.
* OpenSTA passes no clock through a clock gate whose test enable is held
  high. With the shift constraints the registers behind the clock gates
  therefore launch no path, and their endpoints are left unconstrained
  there, most of them scan inputs. The sign-off command times them.
* The scan constraints cover shift only. Capture cycles are not constrained,
  the net of `scan_en` is timed in neither mode, and the scan shift check
  runs without cell delays.
* Nothing inside the block can show that `scan_out` is sampled only in
  shift. That rule belongs to the chip.
