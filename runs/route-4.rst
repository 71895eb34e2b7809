route-4: the frozen RTL on the frozen outline, with the ECO stage
==================================================================

.. image:: route-4.png
   :width: 300

The run takes the frozen RTL (commit 30f945f) and the flow inputs of commit
ca2c722 from synthesis to GDS with `make route-final` on eight threads. The
ECO stage (`make eco`, commit aca32d7) then read the routed database
with the sign-off parasitics, repaired it, rerouted the touched nets and
built the power grid again from the committed grid script, whose macro
stacks had lost two of their eight cuts in the meantime (see below). `make
signoff` then ran the sign-off command and the project's own checks on the
result.

Figures
-------

==========================================  ==========================================
Item                                        Value
==========================================  ==========================================
Synthesized cells                           71,574
Placed standard cells                       79,926 with taps, 169,925 instances with fill
Utilization                                 53.0% (10,866 um2 over 20,511 um2)
SLVT share                                  0.73% (550 of 75,666 cells)
Global route overflow                       0 (M2 49.9%, M3 56.2%)
Router violations                           0 after routing, 0 after the ECO
Setup at SS, flow before the ECO            -21.9 ps (5 endpoints, -46.0 ps)
ECO                                         32 cells resized (30 to SLVT), 22 hold and 1 slew buffer, 119 nets rerouted
Setup at SS, sign-off                       +12.1 ps (func); +4.65 ns (shift)
Hold, sign-off                              +6.2 ps at FF in func and shift, +18.0 ps at SS
Clock slew at TT                            62.4 ps at 17 of 11,070 pins (limit 60)
Port skew, core_clk                         25.3 ps (limit 55.6)
Power at SS, workload run                   73.4 mW, of which 59.7 mW in the macros
IR drop, sign-off                           3.33% VDD (21.0 mV), 2.19% VSS (limit 3%)
DRC, LVS, routing                           pass, 0 router violations
Bench, coverage, mutants                    15 of 15, 100% lines, 99.7% branches, 27 of 30
Own checks of make signoff                  scan shift, reset-x, floorplan and SLVT pass
==========================================  ==========================================

Slack by mode and corner, sign-off (ps):

=====  ======  =========  ========
Mode   Corner  Setup      Hold
=====  ======  =========  ========
func   SS          +12.1     +18.0
func   TT         +193.5     +12.5
func   FF         +256.5      +6.2
shift  SS        +4653.0     +18.0
shift  TT        +4768.6     +12.5
shift  FF        +4830.0      +6.2
=====  ======  =========  ========

Sign-off verdicts:

.. code-block:: text

   PASS  lock design placement grid size structure equiv lvs crossings
         parasitics electrical slack corners macros bench power coverage
         routing gatesim drc rtl exceptions constrained sdc mutants goals faults
   OPEN  ir       fail drop/VDD: 3.3294 % (at most 3), 21 mV at
                  u_scheduler.u_pointer_table.g_bank[2].u_sram.u_macro (20.38, 62.208)
   OPEN  clocks   fail slew/func/TT: 62.418 ps (at most 60),
                  u_ws_sequencer.u_write_fifo.g_entry[3].u_entry.q[56]$_DFF_P_/CLK; 17 of 11070 pins over
   SIGNOFF OPEN athabasca (not signed off): 27 passed; open: ir, clocks
   signoff: 5 passed, 0 failed

Clock tree
----------

`make clock-report` on the routed database before the ECO (flow parasitics)
gave the insertion delay at the port registers and the lead of the SRAM
clock pins:

.. code-block:: text

   core_clk at the slow corner, 6_final
   group        registers       min      mean       max from mean
   all              10979     296.3     347.3     379.4      51.0
   doorbell            87     355.7     365.5     369.1      21.8
   dispatch           473     336.8     355.0     368.7      21.4
   pipe-state         416     323.9     331.8     354.1      23.3
   AXI4               468     322.2     335.9     360.4      25.1

At SS the ten SRAM clock pins arrive 56 to 76 ps ahead of the mean register
arrival, and at FF 36 to 53 ps ahead. The clock-tree script placed them 30
to 56 ps ahead from placement estimates, and routing and the hold buffers
moved the register mean later.

Cause and fix
-------------

The first ECO round on this run predicted +11.9 ps of setup slack and
sign-off then read -59.3 ps at eleven share-table gate enables. The repair
had cloned one gate on that path, and the timer took the clone's new nets
as having no wire, so the gain was only on paper. The setup repair of the
ECO now uses sizes, threshold voltages and pin swaps only, whose nets keep
their extracted parasitics, and the second round gave the figures above.

The first round's sign-off run also found 72 markers of the M7 maximum
width rule (0.64 um) at the via stacks from M9 down to the macro pins: eight
cuts make an M7 pad of about 0.9 um. With five cuts the second round's
sign-off found 132 markers of the rule that forbids an M5 width of an even
multiple of the M5 minimum width (five cuts make a 0.48 um pad, 20 times
0.024 um). The stacks now have six cuts (M5 pad 0.594 um, M7 pad 0.602 um),
and the ECO stage builds the grid again on the routed database from the
grid script, which for these changes only takes metal away, so no signal
wire is disturbed. For this run the grid was rebuilt with that step alone
on the second round's database, followed by the final report and the GDS.

Not checked here
----------------

The hand-off views were not rebuilt. The IR drop of route-2's placement
with eight-cut stacks was 3.27%.
