route-10: release 1.0
=====================

.. image:: route-10.png
   :width: 300

The final revision as routed and signed off: standard cells in blue, the ten
SRAM macros in grey with their pin edges in yellow, and the signal pins in
red at the die edge.

The run started at 12:38 UTC from an empty build folder in a fresh clone of
commit b5c34b5, with `make signoff`, each revision on eight threads, and
`make signoff` ended at 15:17 UTC with both revisions passing every step. No
stage was run by hand. Commit b5c34b5 differs from route-9's commit 4943046
only in the final revision's four-state reset check (now run on the RTL as
Yosys elaborates it) and its fault case, and in `runs/signoff.csv`; the flow
inputs are the same, and every recorded figure of both revisions came out
equal to route-9's. Once each revision's sign-off step had passed,
`signoff run signoff/NAME.toml --release -j 6 --out
build/signoff/release-NAME` was run on the same build folder for each
revision; they took 22 and 31 minutes. Log lines are in
`route-10-excerpts.txt`. The recorded rows of `runs/signoff.csv` (from
route-9's `--record` run) were compared with this run's report figures: all
38 agree.

Verdicts
--------

=====================================  ==================  ==================
Step                                   Base                Final
=====================================  ==================  ==================
`signoff run` in `make signoff`        `SIGNOFF PASS`,     `SIGNOFF PASS`,
                                       30 passed           31 passed
`signoff run --release`                `SIGNOFF PASS`,     `SIGNOFF PASS`,
                                       30 passed           31 passed
not applicable                         frozen, antenna,    antenna, rebuilt,
                                       rebuilt, levels     levels
own steps of `make signoff`            6 of 6              8 of 8
=====================================  ==================  ==================

Figures
-------

=====================================  ==================  ==================
Figure                                 Base                Final
=====================================  ==================  ==================
setup at SS, func, after the ECO       +17.2 ps            +0.3 ps
setup before the ECO (flow, SS)        -27.7 ps            -15.6 ps
cells moved to SLVT by the ECO         42                  37
repair with new wires                  0                   0
setup at TT and FF                     +180.0, +240.1 ps   +177.4, +240.9 ps
hold at FF, func and shift             +1.4, +0.8 ps       +3.5, +3.5 ps
port skew of core_clk, SS, TT, FF      54.4, 38.8, 30.0    40.0, 29.4, 23.8
clock slew at TT                       33.5 ps             34.0 ps
static IR drop, VDD and VSS            1.81%, 1.75%        1.83%, 1.75%
power at TT                            73.6 mW             75.8 mW
cells, synthesized and placed          70,781, 75,785      86,896, 95,301
utilization, `check_floorplan.py`      52.9%               63.9%
SLVT share                             0.88%               2.97%
scan chains                            1,383 or 1,384      1,526 or 1,527
bench latency and switch interval      6, 267 cycles       6, 267 cycles
coverage, lines and branches           100%, 99.7%         100%, 99.7%
mutants, all and control               96.7%, 95%          96.7%, 95%
frozen outline, pins and macros        not applicable      `FROZEN PASS`
=====================================  ==================  ==================

The sign-off command's own utilisation figure reads 63.0% and 71.7%; it is
computed differently from the project's script, whose figure the table
gives.

The final revision's reset check ran on the elaborated RTL and passed; its
fault case, the lost reset of the dispatch unit under the lending patch,
failed it with `RESET_X FAIL dsp_upd_valid` in the sign-off's `faults`
check. The frozen-layout check passed, and failed on the copies with a
moved macro and with a moved pin.

Left thin or open: setup +0.3 ps at SS in the final revision; hold +0.8 ps
in shift and 1.2 ps of port-skew margin at SS in the base revision; the
ECO stage's repair with new wires still does not route clean (run record
route-9), which this run did not need; utilization 63.9% against about 56%.
