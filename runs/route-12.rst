route-12: the clean run of both revisions with the first area design
=====================================================================

.. image:: route-12.png
   :width: 240

The final revision as routed after its ECO stage: standard cells in blue,
the ten SRAM macros in grey with their pin edges in yellow, and the signal
pins in red at the die edge (`flow/reports/layout_picture.py`).

The run started at 02:49 UTC from an empty build folder in a fresh clone of
commit 7b4c4ae, with `make signoff SIGNOFF_FLAGS=--record`, each revision on
eight threads, and ended at 06:00 UTC. No stage was run by hand. The final
revision carries the first area design of the lending logic with the TICK
rule (`eco/lending.patch` since commit 742786b). The checkout lay outside
the folder that holds the locked files, so the `lock` check of both
`signoff run` steps in `make signoff` had nothing to compare (not
applicable); the base revision's `--release` run afterwards, with the lock
in place, passed it. With `--record` the `record` check writes the figures
instead of comparing them: the base revision's rows came out identical to
release 1.0's, and the final revision's rows are not committed, because
that revision did not sign off.

Verdicts
--------

=====================================  ==================  ==================
Step                                   Base                Final
=====================================  ==================  ==================
`signoff run` in `make signoff`        `SIGNOFF PASS`,     `SIGNOFF FAIL`,
                                       28 passed           29 passed, clocks
                                                           failed
`signoff run --release`                `SIGNOFF PASS`,     not run
                                       30 passed
own steps of `make signoff`            7 of 7              7 of 9
=====================================  ==================  ==================

The final revision's own steps that failed are `signoff-run` (the clocks
check) and `check-floorplan-final` (58.7% against at most 56%). Its scan
shift, scan port proof with both damage cases, reset check, SLVT share,
equivalence proofs, `make check-frozen` (`FROZEN PASS`) and
`make check-frozen-faults` passed.

The clocks check failed on the port skew of `core_clk` at SS alone:

.. code-block:: text

   port_skew/func/SS/core_clk  0.065783 ns (at most 0.05555),
     u_ws_sequencer.u_read_data_port.u_main.q[126]$_DFF_P_/CLK at 0.3517,
     mean 0.4175; 17 of 1459 port registers over

The tree stage had already reported the cause: the 130 AXI4 read-data
registers behind the read-data port's main clock gate spread from 369.6 to
427.7 ps among themselves, and moving the gate to another tap cannot narrow
that (`tree_repair: ... u_read_data_port.u_main ... still has port registers
at 369.6 to 427.7 ps against 411.9`). By placement estimates the port
registers stood 42.3 ps from the mean; routed and extracted, 65.8 ps. The
same registers were within the limit in route-11, which placed a netlist
without the TICK rule. The ECO stage now moves such registers behind a
buffer of their own (run record eco-2).

Figures
-------

=====================================  ==================  ==================
Figure                                 Base                Final
=====================================  ==================  ==================
setup at SS, func, after the ECO       +17.2 ps            +13.7 ps
setup before the ECO (stage, SS)       -27.7 ps            -0.7 ps
cells moved to SLVT by the ECO         42                  74
new cells of the ECO                   0                   11 (10 hold, 1 slew)
router violations after the ECO        0                   0
setup at TT and FF                     +180.0, +240.1 ps   +172.5, +235.8 ps
hold at FF, func and shift             +1.4, +0.8 ps       +4.1, +4.1 ps
port skew of core_clk, SS, TT, FF      54.4, 38.8, 30.0    65.8, 49.6, 40.8
clock slew at TT                       33.5 ps             32.7 ps
static IR drop, VDD and VSS            1.81%, 1.75%        1.82%, 1.76%
power at TT                            73.6 mW             75.4 mW
cells, synthesized and signed          70,781, 75,785      80,305, 85,311
cells with taps, routed                80,045              89,571
(`check_floorplan.py`)
utilization, `check_floorplan.py`      52.9%               58.7%
SLVT share                             0.88%               1.78%
scan chains                            1,383 or 1,384      1,508 or 1,509
coverage, lines and branches           100%, 99.7%         100%, 99.1%
mutants, all and control               96.7%, 95%          96.7%, 95%
=====================================  ==================  ==================

Every figure of the base revision equals release 1.0's (runs route-10 and
route-10b). Signed cells are sign-off's count of the routed netlist without
tap and fill cells; `flow/check_floorplan.py` counts taps too. The final
revision placed at 53.0% (81,820 cells with taps).
