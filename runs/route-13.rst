route-13: release 1.1, the clean run of both revisions
======================================================

.. image:: route-13.png
   :width: 240

The final revision as routed after its ECO stage: standard cells in blue,
the ten SRAM macros in grey with their pin edges in yellow, and the signal
pins in red at the die edge (`flow/reports/layout_picture.py`).

The run started at 21:09 UTC from an empty build folder in a fresh clone of
commit 50b6637, with `make signoff SIGNOFF_FLAGS=--record`, each revision on
eight threads, and ended at 00:13 UTC. No stage was run by hand. The clone
lay beside the locked files, so every `lock` check compared them. The final
revision carries the first area design of the lending logic, as in route-12,
and its ECO stage now moves early port registers of `core_clk` behind a
buffer of their own (`ECO_PORT_WINDOW=45`). `signoff run --release` then ran
on the same databases for each revision, each with its own `--out`.

Verdicts
--------

=====================================  ==================  ==================
Step                                   Base                Final
=====================================  ==================  ==================
`signoff run` in `make signoff`        `SIGNOFF PASS`,     `SIGNOFF PASS`,
                                       29 passed           30 passed
`signoff run --release`                `SIGNOFF PASS`,     `SIGNOFF PASS`,
                                       30 passed           31 passed
own steps of `make signoff`            7 of 7              8 of 9
=====================================  ==================  ==================

The final revision's own step that failed is `check-floorplan-final`:

.. code-block:: text

   PASS utilization: 58.7% (89573 cells, 12032 um2 over 26129 um2 core less 5618 um2 of macros), ceiling 65%
   FAIL utilization plan: 58.7% routed, final revision planned at most 56% (0% to 56%)

It stands open in `tb/pending`. The final revision's scan shift, scan port
proof with both damage cases, reset check, SLVT share, equivalence proofs,
`make check-frozen` (`FROZEN PASS`) and `make check-frozen-faults` passed.
With `--record` the `record` check wrote the figures: the base revision's
rows came out identical to release 1.0's, and the final revision's rows
replace release 1.0's in `runs/signoff.csv`.

The port skew that failed route-12 is now inside the limit:

.. code-block:: text

   port registers: 1459, 351.7 to 432.8 ps against a mean of 417.5 ps
   early port registers on clknet_4_12_0_u_ws_sequencer.u_read_data_port.u_main.g_gated.gated_clk: 11
   early port registers on clknet_4_13_0_u_ws_sequencer.u_read_data_port.u_main.g_gated.gated_clk: 6
   port delay buffers: 2, 369.2 to 432.8 ps against a mean of 417.5 ps
   port_skew/func/SS/core_clk  0.045414 ns (at most 0.05555),
     u_ws_sequencer.u_read_data_port.u_main.q[127]$_DFF_P_/CLK at 0.3721,
     mean 0.4175; 0 of 1459 port registers over

The ECO stage's report and the sign-off figures equal those of eco-2, which
ran the same stage on a copy of route-12's database.

Figures
-------

=====================================  ==================  ==================
Figure                                 Base                Final
=====================================  ==================  ==================
setup at SS, func, after the ECO       +17.2 ps            +13.7 ps
setup before the ECO (stage, SS)       -27.7 ps            -0.7 ps
cells moved to SLVT by the ECO         42                  74
new cells of the ECO                   0                   13 (10 hold,
                                                           1 slew, 2 port)
router violations after the ECO        0                   0
setup at TT and FF                     +180.0, +240.1 ps   +172.5, +235.8 ps
hold at FF, func and shift             +1.4, +0.8 ps       +4.1, +4.1 ps
port skew of core_clk, SS, TT, FF      54.4, 38.8, 30.0    45.4, 34.8, 29.2
clock slew at TT                       33.5 ps             32.7 ps
static IR drop, VDD and VSS            1.81%, 1.75%        1.82%, 1.76%
power at TT                            73.6 mW             75.4 mW
cells, synthesized and signed          70,781, 75,785      80,305, 85,313
cells with taps, placed                n/a                 81,820 (53.0%)
cells with taps, routed                80,045              89,573
(`check_floorplan.py`)
utilization, `check_floorplan.py`      52.9%               58.7%
SLVT share                             0.88%               1.78%
scan chains                            1,383 or 1,384      1,508 or 1,509
coverage, lines and branches           100%, 99.7%         100%, 99.1%
mutants, all and control               96.7%, 95%          96.7%, 95%
=====================================  ==================  ==================

Every figure of the base revision equals release 1.0's (runs route-10 and
route-10b). Signed cells are sign-off's count of the routed netlist without
tap and fill cells; `flow/check_floorplan.py` counts taps too.
