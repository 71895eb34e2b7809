# Athabasca-HWS

Athabasca-HWS is the hardware scheduler and world-switch engine of a
virtualized data-center GPU. It keeps the queue tables of sixteen virtual
functions, takes one doorbell per cycle from the host, decides once per cycle
which queue runs in which hardware slot of the compute pipes, and moves 1 KB
of pipe state per slot between the pipes and memory over AXI4 when a slot
changes owner. It is one flat block, `athabasca`, in ASAP7 at 900 MHz, with
24 slots and ten SRAM macros (four 256x64 descriptor banks, four 256x32
pointer banks and two 256x64 staging banks). It is delivered in two
revisions in one outline: the base revision, and the final revision, which
adds work-conserving share lending.

<img src="runs/route-13.png" width="240" alt="routed athabasca, final revision, route-13">

Release 1.1, built from commit 50b6637, signs off both
revisions with the final revision's lending logic redesigned for area. One
`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of that commit
(run route-13) built both revisions to GDS, with their ECO stages and their
views, and its sign-off steps gave `SIGNOFF PASS athabasca` and `SIGNOFF
PASS athabasca_final`. `signoff run --release` on the same databases gave
`SIGNOFF PASS` for both revisions. The project's own checks passed 7 of 7
for the base revision and 8 of 9 for the final revision, whose floorplan
script fails on the routed utilization, 58.7% against at most 56% (section
Open items). The base revision's figures equal release
1.0's, and `runs/signoff.csv` holds route-13's recorded rows. The commits
after 50b6637 change documents, CI and the run number in the open-item row
of `tb/pending` only, with no file under `rtl/`, `eco/`, `flow/` or
`signoff/` changed.

Release 1.0, built from commit b5c34b5 (run route-10), signed off both
revisions with the first lending logic, at 63.9% utilization. The block is
flat, so its flat timing is the block level's own timing. The table gives
each target of the requirements against release 1.1's figures.

| Target | Required | Base revision, route-13 | Final revision, route-13 |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1111 ps, slack >= 0 | +17.2 ps in func after the ECO stage (42 cells to SLVT); +180.0 ps at TT, +240.1 ps at FF | +13.7 ps in func after the ECO stage (74 cells to SLVT); +172.5 ps at TT, +235.8 ps at FF |
| hold at FF, func and shift | >= 0 | +1.4 ps in func and +0.8 ps in shift at FF | +4.1 ps in func and in shift at FF |
| APB clock | 10 ns, asynchronous | bounded crossings; constrained, crossings and sdc checks pass | the same checks pass |
| scan shift | 100 MHz, eight chains | eight chains of 1,383 or 1,384 flops; shift timing, `make check-scan-shift` and `make check-scan-ports` pass | eight chains of 1,508 or 1,509 flops; the same checks pass |
| doorbell to dispatch, idle queue, slot free | <= 9 cycles | 6 cycles (bench `test=latency`) | 6 cycles, lending off and on |
| one save plus one restore, memory at 20 cycles | <= 320 cycles | 267 cycles (bench `test=workload`) | 267 cycles, lending off and on; at most 273 over every bench run |
| decision rate | one per cycle | one per cycle (bench `test=rates`) | one per cycle |
| size | about 48,000 instances, SLOTS 24 to 48 | 70,781 cells synthesized at SLOTS = 24 (plan corrected, see the specification), 75,785 placed | 80,305 cells synthesized, 85,313 placed |
| outline | 1.6:1, long edges east and west | 129.492 x 207.36 um, frozen | the same; pins, pin order and outline kept (sign-off `frozen`), macros too (`make check-frozen`) |
| utilization | 52% at RTL freeze, about 56% for the final revision | 52.9% routed (`flow/check_floorplan.py`, tap cells counted) | 58.7% routed (`flow/check_floorplan.py`), above the 56% expected (open) |
| SLVT share | <= 28% of instances | 0.88% | 1.78% (1,516 of 85,313 cells) |
| signal layers | M1 to M7 | M2 to M7, routing check passes | the same |
| power straps | M8 and M9 only | M8 and M9, rails fed from M9, grid check passes | the same |
| static IR drop | <= 3% per rail | 1.81% VDD (11.4 mV, staging bank 0), 1.75% VSS | 1.82% VDD (11.5 mV), 1.76% VSS (11.1 mV) |
| DRC and LVS | clean | drc, lvs and routing pass, 0 router violations | the same |
| clock slew | 60 ps at TT | 33.5 ps at TT | 32.7 ps at TT |
| port skew of core_clk | 55.6 ps (5% of the period) | 54.4 ps at SS, 38.8 at TT, 30.0 at FF | 45.4 ps at SS, 34.8 at TT, 29.2 at FF |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | 100% lines, 99.1% branches |
| mutants | 85% of 30, 70% of 20 in control logic | 96.7% and 95% | 96.7% and 95% |

The figures come from the sign-off steps of route-13 (run record route-13),
whose recorded rows are those of `runs/signoff.csv`. The base revision's
figures equal route-10's.

## RTL freeze

The RTL is frozen at commit 30f945f. The last changes before the freeze
came from the reports of the first routed runs: the pointer write-buffer
drain is chosen from the valid entries, which took the table access grant
out of the SRAM write data (route-2, placed: -63.4 ps). With the freeze the
outline is fixed from route-1's standard-cell area for 52% (derivation in the
specification, section Outline): the die is 129.492 x 207.36 um with the core
inset by 1.08 um. The outline, the pin positions and the macro placement stay
as they are for the final revision too.

The RTL changed once after the freeze, in the VF choice of the queue pick.
Bench run `test=refused` failed on the frozen RTL: with every slot held
within budget, VFs below their share were chosen and refused in turn, each
refusal read their pointer bank, and a burst of 120 doorbells to that bank
stalled for 52 cycles. The design review had closed this case as R2-4, but
the rule was only applied to VFs at or above their share. The VF choice now
takes a VF only when the map engine has an open class of victim for it,
from bits that the map engine registers from its slot flags (run record
refused-candidates).

## Final revision

The final revision adds work-conserving share lending (specification,
section Share lending (final revision)). A VF that leaves part of its share
unused lends it to the VFs that have queues waiting, by weight of their
shares, when CONTROL bit 1 (LEND) is set; with LEND at 0 it schedules as the
base revision. It is built from the base RTL and bench with
`eco/lending.patch` and `eco/lending_bench.patch`, in the base revision's
outline, pins and macro placement, and its lending rule went through its own
design review (design-review record, section Share lending).

| Item | Figure | Run |
|---|---|---|
| bench, 12 entries with the base runs and the lending runs | 16 of 16 items pass; latency 6 cycles, switch interval 267 cycles with lending off and on | `signoff run signoff/athabasca_final.toml --only lock,design,bench`, commit 67f1251 |
| coverage and mutants | 100% lines, 99.7% branches; 29 of 30 mutants (96.7%), 19 of 20 control mutants (95%) | `signoff run signoff/athabasca_final.toml --only lock,design,bench,coverage,mutants`, bench of commit 7056a89 (run record function-7056a89) |
| utilization at placement, `flow/check_floorplan.py` | 58.2% (11,934 um2 of cells), against 47.5% for the base revision at the same stage | final revision placed at commit 67f1251, route-6 placed |
| outline, 1,024 pins and 10 macros against the base revision | `FROZEN PASS` on the signed databases, and `FROZEN FAIL` on a copy with a moved macro and on one with a moved pin | `make check-frozen check-frozen-faults` in route-10's `make signoff` |

The two surviving mutants of the final revision are the staging write
enables that `make equivalence` proves equivalent in the base revision (the
sequencer is the same in both). `test=lend_weighted` ends with two sweeps
that catch the two lend-table mutants that survived before: every VF in
turn holds every slot idle until the slots go stale and must then lend its
whole share (LEND_STATE reads 0x40, LEND_POOL the whole pool at weight 0),
and with the scheduler stopped each VF alone wanting slots must reach an
allowance of SLOTS - 16 + v. The sweeps check settled values, so the timing
of the allowances (specification, section Share lending (final revision)) is
not checked cycle by cycle, and a VF is not driven to borrow up to its
allowance in them. A second test of an entry (`+then=`)
starts from the default neighbour settings, but it shares the first test's
cycle count, statistics and SRAM contents. After a lowered TICK the bench's
lending model takes the new period at once while the running tick ends on
the old one, so its stale and quiet judgements can come up to one old tick
early. The sweeps wait 4,096 cycles to stay clear of this.

The table above and the paragraphs below describe release 1.0's final
revision. In it the lending logic came out at 23.0% of the base revision's
cell area at synthesis, against about 8% in the requirements, mostly in the
allowance arithmetic (7.7%), the stale counts (3.8%) and the counters (3.4%)
(run record area-1), and the routed final revision stood at 63.9%
utilization against 56%.

### Area redesign after release 1.0

The lending logic has since been redesigned for area, with the victim loop
unchanged. The slots in use, the lender and wanting flags, the pool and the
weight are formed for one VF per cycle in turn, the allowance is set straight
to its target by one multiplier and a two-stage divider in the same turn, and
each counter kind has one incrementer. A TICK write now clears the stale
flags. The visible timing changed (LEND_STATE and LEND_POOL follow within 50
cycles, and an allowance jumps to its target), so the specification, the
interface document and the reference model were revised and the change had
its own design review (cases R3-1 to R3-9). Icarus Verilog elaborates the new
source, so the final revision's reset check runs on it again. The table
compares release 1.0's final revision with release 1.1's (route-13).

| Item | Release 1.0 (route-10) | Release 1.1 (route-13) |
|---|---|---|
| lending share of the base cell area, hierarchy kept | 23.0% | 12.8% (lend_table 2,059.5 to 1,115.9 um2) |
| cells, flat synthesis | 86,896 | 80,305 |
| cells placed, utilization at placement | 91,888, 58.2% | 81,820, 53.0% |
| cells routed after the ECO, utilization | 99,561, 63.9% | 89,573, 58.7% |
| setup at SS before and after the ECO stage | -15.6, +0.3 ps | -0.7, +13.7 ps |
| hold at FF before and after the ECO stage | +3.5, +3.5 ps | -6.3, +4.1 ps (both modes) |
| cells to SLVT, SLVT share | 37, 2.97% | 74, 1.78% |
| port skew of core_clk at SS | 40.0 ps | 45.4 ps (17 port registers moved behind 2 buffers by the ECO stage) |
| power at TT, static IR drop VDD | 75.8 mW, 1.83% | 75.4 mW, 1.82% |
| bench, coverage, mutants | 16 of 16; 100%, 99.7%; 96.7%, 95% | 16 of 16; 100%, 99.1%; 96.7%, 95% |
| sign-off | `SIGNOFF PASS`, also with `--release` | `SIGNOFF PASS`, also with `--release` |

Utilization is `flow/check_floorplan.py`'s. The route-13 figures come from
the sign-off step of that run and from its ECO report, and the lending share
from the measurement in run record final-3. The clean run before it
(route-12, commit 7b4c4ae) gave the same figures up to the ECO stage but
failed the clocks check at 65.8 ps of port skew, because 17 AXI4 read-data
registers behind one clock gate came early. The ECO stage now moves such
registers behind a buffer of their own (run records route-12 and eco-2).

Three designs of the lending logic were tried for the routed 56%. The first
is the one above. The second (run record final-2) put the counters behind
clock gates, took the waiting terms from the queue pick and narrowed the
divider, and placed at 53.3%. The third (run record final-3) puts each VF's
counts behind one clock gate with a cleared flag in place of the clear,
gates the per-VF state and allowance registers, sizes every field to its
range and forms every select by VF on one decode. It matched the first
design in every cycle over 115 million cycles of random co-simulation,
passed the final bench, and brought the lending logic to 8.7% of the base
cell area, close to the requirements' estimate of about 8%. It placed at
51.8% and stood at 58.0% at global route, the best figure, once the tree
stage had added its hold buffers. The base revision stands at 52.9%, and the
56% of the requirements follows from 8% on a base of exactly 52%, so about
5.9% of the base revision's area would be left for lending. The target stands
open in `tb/pending` (`check-floorplan-final:utilization-plan`). The third
design is kept as `runs/final-3-lending.patch` and has not been routed,
repaired or signed off.

Before release 1.0, route-8 left the final revision with -24.9 ps of hold at FF at the AXI4
read-data inputs, where its own flow had seen +4.3 ps: the tree stage chose
the register that the port budgets count from before it balanced the port
registers, and that register came out 77 ps late of the mean. Its tree stage
now reads the constraints again after the balance (run record route-9). In
route-9 and route-10 the flow and sign-off both read +3.5 ps of hold, and
the ECO stage closed setup from -15.6 ps to +0.3 ps at SS with 37 SLVT swaps
and no new wire. The final revision is signed off (`SIGNOFF PASS
athabasca_final`, run records route-9 and route-10).

## Building and testing

The project needs the machine's tools: the sign-off command `signoff`,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3. The
Murphi models also need Debian's `rumur`.

The test command is `make ci`, which `.ci/run` calls. It runs three lists
side by side: the base revision's simulations (`make function`, `make
model-reference`, `make check-reset-x`), the final revision's (`make
function-final`, `make check-reset-x-final`) and the flow steps. Each list is
counted in a line of its own, and the last line says whether all three
passed. The two simulation lists run `signoff` on four threads each
(`CI_JOBS`) beside the flow list's eight. From an empty build folder and an
empty HOME on an idle machine it took 20 min 46 s (`.ci/run` at commit
14a7b27, all three lists passed, run record ci-1), which misses the aim of
20 minutes by 46 s. The flow list sets the time, and the final revision's
list ends after 14 minutes. The steps are:

- `make function`: the lock, design, bench, coverage and mutant checks of
  `signoff` on the base revision;
- `make model-reference`: the reference model's unit tests;
- `make check-reset-x`: a four-state Icarus simulation in which no control
  output may be unknown after reset;
- `make function-final` and `make check-reset-x-final`: the same signoff
  checks and reset simulation on the final revision, whose RTL and bench are
  the patched copies that `make final-rtl final-tb` builds;
- `make flow-ci`: synthesis, floorplan and global placement, failing on an
  unconstrained endpoint, a constraint that matches nothing, an illegal
  macro or an unconnected supply pin;
- `make ci-early`: `signoff run --early` on the placed database;
- `make check-floorplan`: the placed design and the flow settings against
  the floorplan and scan targets;
- `make check-slvt`: the SLVT share of the placed database;
- `make check-scan-ports-placed`: the scan port proof on the placed netlist.

Other targets: `make lint`, `make bench`, `make model` (both Murphi models,
outside CI), `make place`, `make cts`, `make route-final`, `make eco` (the
repair on the routed database with the sign-off parasitics), `make views`
(the hand-off views), `make check-scan-shift` (a shift through all eight
chains of the final netlist), `make clock-report` (insertion delay and skew
at the port registers and the SRAMs), `make equivalence` (the proofs of the
two equivalent mutants), `make check-scan-ports` (the scan port proof on the
routed netlist, with its two damage cases) and `make signoff`.

`make signoff` builds both revisions side by side, each on eight threads,
from the checkout to GDS with their ECO stages and views. For each it runs
`signoff run` (every check, both modes, SS, TT and FF with extracted
parasitics) and the project's own checks on the routed block: the scan shift
simulation, the scan port proof, the four-state reset simulation, the floorplan and scan target
script with utilization, the SLVT share and the equivalence proofs. The
final revision adds `make check-frozen`, which holds its outline, every pin
(name, layer, position) and every macro (name, position, orientation) to the
base revision's, and `make check-frozen-faults`, which shows that check
failing on a moved macro and on a moved pin. The final revision is the base
RTL and bench with `eco/lending.patch` and `eco/lending_bench.patch` applied
to copies under `build/final` (`make final-rtl final-tb`). Every stage
reruns only when the content of its inputs changes. Results go to `build/`,
which may be a link to a cache folder (Working on athabasca, section Build
folder).

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: ports and registers, and the outcome wherever two
  requests meet.
- `doc/design_review.rst`: the design-review record.
- `doc/model_checking.rst`: the Murphi models and what they found.
- `runs/runs.rst`: the table of flow runs and their records.

## Open items

Only `SIGNOFF PASS` from `signoff run signoff/athabasca.toml` signs the base
revision off, and only `SIGNOFF PASS` from `signoff run
signoff/athabasca_final.toml` the final revision. Open items stand in `tb/pending`, the bench's
list, with their figures, because the sign-off command reads a single list
of open items.

The project's own checks, each seen to fail once on a bad input:

| Check | Bad input that made it fail |
|---|---|
| `make check-reset-x` | `tests/faults/reset_x_lost_reset.patch` (a lost reset in the dispatch unit) |
| `make check-reset-x-final` (the final revision's reset check) | the same patch, under the lending patch (a `[[fault]]` of `signoff/athabasca_final.toml`) |
| `make flow-ci` | a damaged copy with two unknown SDC names, an output delay removed, overlapping unfixed macros and a disconnected supply pin |
| `make check-floorplan` | `flow/check_floorplan.py --damage` (a turned macro, a cell in a halo, a cut scan chain, a strap on M5) |
| `make check-slvt` | a netlist with 41% SLVT cells |
| `make check-scan-shift` | `SCAN_DAMAGE=3` (one SI pin of chain 3 left open) |
| `make check-scan-ports` | a copy with the SE pin at the head of chain 3 tied high, and one with `scan_out[3]` fed from `db_valid` |
| `make model-reference` | the reference model without the pick mask (7 of 14 tests fail) |
| `make model-rules` | each rule of the Murphi models switched off in turn |

Misses, limits and weaknesses that stand open:

- Mutants: 29 of the 30 drawn mutants (96.7%) and 19 of the 20 control
  mutants (95%) are caught by `make function` on the commit that added `make
  equivalence`.
  The two survivors, mutant 9 and control mutant 108, hold the staging
  buffer's write enable high during reads, through `grant[READ_IN]` and
  `grant[SAVE_IN]` stuck at 1. The kit's SRAM model reads before it writes,
  and every staging word is read once before it is written again, so no
  output changes. `make equivalence` proves both equivalent to the RTL at the
  outputs and registers of the world-switch sequencer, with the staging
  macros cut out, the clock-gated registers taken as enable registers, and
  every staging word that may hold other data followed until it is written
  again. Its two damage cases give counterexamples, one
  that drops the writes of save beats and one that runs mutant 9 against a
  macro returning the word written in the same cycle. Mutant 19, which moves
  the staging arbiter's last grant to the save stream in cycles without an
  access, and mutant 104, the inverted enable of the write-response port's
  spare register, are caught by `test=switch`. The staging order that
  catches mutant 19 is given in Ports and registers of athabasca, section
  Requests that meet.
- `test=switch` with `+seed=7` stopped on a fault of the bench, not of the
  RTL. The pipe model judged the victim order when the map was taken, after
  the pipe had taken a pointer update that still waited at the decision, so
  the block had rightly passed over that slot (specification, section Victim
  choice). The model now leaves out a slot whose update was taken since the
  earliest possible decision, and seeds 1 to 40 of `test=switch` and 1 to 20
  of `test=random` pass. The model's fix is conservative, since such a slot
  drops out of that order check altogether. The pause of the update channel
  in that run is the bench's own 600-cycle stall of `dsp_upd_ready`, which
  the block rides out as the channel rules require (Ports and registers of
  athabasca, section Ports).
- Earlier clean runs did not all run through: route-6 kept its stages
  before the ECO over four reruns of the ECO stage, route-7 stopped because
  the flow's do- targets of one stage ran at once under the parallel make of
  both revisions, and route-8's final revision stopped in its ECO stage.
  Route-9's machine was lost before its release runs ended, so release 1.0
  comes from route-10.
- The port skew of `core_clk` has 1.2 ps of margin at SS in the base
  revision. Its worst register is one of 13 scan-port registers (the heads
  of chains 1 to 6 and the tails of chains 0 to 5 and 7) that sign-off counts
  as port registers and the base revision's tree stage does not balance
  (run record route-8). The final revision's tree stage balances them
  (`TREE_SCAN_PORTS=1`, part of the stage's hash).
- The final revision's port skew of `core_clk` is met only after routing.
  The 130 AXI4 read-data registers behind the read-data port's main clock
  gate spread over 58 ps among themselves after the tree stage, which can
  move a gate but not split it, and 17 of them came 65.8 ps ahead of the mean
  in route-12. The ECO stage moves the port registers that arrive more than
  45 ps ahead of the mean behind a buffer of their own (`ECO_PORT_WINDOW`),
  which gave 45.4 ps at SS in route-13, 10.2 ps inside the limit. The
  tree stage's own measure of a register's arrival (the late arrival over
  the 5% derate, with both corners loaded) reads about 10 ps late at the
  earliest registers against sign-off's, so its balance is optimistic there.
- The clock-gate enables of the share table are the worst setup paths
  before the ECO (-27.7 ps in route-8, -27.4 ps in route-6). The ECO stage
  closes them with SLVT cells (42 in route-8), but their cause, the
  share-sum refusal computed in the same cycle as the write, is an RTL
  matter and stays (run records route-6 and route-8).
- Sign-off's `ir` check adds each macro's power from the limits to the power
  that its Liberty view gives, so it takes the macros at about 1.6 and 2
  times the specification's 4 and 2.5 mW (specification, section Power). Its
  macro figures are therefore an upper bound. This is how the locked limit
  is read by the tool, not a fault of the design, and nothing is changed for
  it.
- Miss: the final revision's routed utilization is 58.7% in release 1.1
  (route-13) against at most 56%, so `make check-floorplan-final` fails in
  `make signoff`; release 1.0's was 63.9% (section Area redesign after
  release 1.0). Three designs were tried; the best, the third, stood at
  58.0% at global route (run record final-3) and is not the design of the
  repository. The row stands in `tb/pending`.
- The ECO stage's repair with new wires used to stop with DRT-1231 at pins
  of untouched cells. It now removes the wires that the main route ran onto
  a pin shape across the edge of a seven-gcell square; route-11's ECO then
  routed 57 new or resized cells with 0 router violations, where the former
  script had stopped with DRT-1231 on the same database, and sign-off's
  routing and drc checks passed on the result.
- The final tree stage now balances the scan-port registers as well; the
  base revision keeps its tree stage as signed.
- The final revision's tree stage reads the constraints again after the
  port balance (`TREE_REREAD_SDC=1`); the base revision does not, so that it
  keeps the tree stage it was signed off with. Its reference register for
  the port budgets is therefore chosen before the balance; the base
  revision's sign-off (route-8 to route-10) shows no miss from it, but its
  flow's port timing is not read on the tree as built.
- The hold slack is thin: +1.4 ps in func and +0.8 ps in `shift` at FF in
  the base revision, +4.1 ps in both modes in the final revision (route-13).
  The ECO stage takes back every SLVT swap that would
  break hold, but adds no margin.
- The multicycle paths from `scan_in[7:1]` in `func` are backed by `make
  check-scan-ports`, a SAT proof on the routed netlist that with `scan_en`
  at 0 no register, clock gate, macro input or output depends on `scan_in`,
  so those paths are false. The multicycle paths to `scan_out` have no
  check inside the block that can back them: in `func` each `scan_out` bit
  follows a flop and may change on any edge, and the exception rests on the
  rule that nothing samples `scan_out` outside shift (Ports and registers of
  athabasca, section Clock, reset and test). The check only shows that every
  `scan_out` bit comes from the last flop of its chain through buffers and
  inverters.
- `scan_en` is held by case analysis in both modes, so its net to every
  scan flop and clock gate is timed in neither. The tester must hold it for
  several shift periods around each change; the scan proof covers `scan_en`
  held at 0, not the cycle in which it changes.
- The scan shift simulation has zero cell delays, so it proves the chains'
  connection, order, polarity and clocking, and the shift timing comes from
  the sign-off's `shift` mode.
- The limit `cells = 96000` is a ceiling of twice the requirements' estimate
  of about 48,000 instances, not the planned size. The planned size and the
  cell counts that it gives are derived in the specification (Athabasca-HWS
  specification, section Slot count and cell count).
