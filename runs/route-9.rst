route-9: both revisions signed off from one clean make signoff
================================================================

The run started at 09:26 UTC from an empty build folder in a fresh clone of
commit 4943046, with `make signoff SIGNOFF_FLAGS=--record`, each revision on
eight threads, and ended at about 12:05 UTC. No stage was run by hand. Its
recorded figures are the rows of `runs/signoff.csv` (the base rows equal
route-8's). Its build folder was lost with its machine before the release
runs ended, so the layout picture and the release verdicts come from the
next clean run, route-10, which rebuilt both revisions from commit b5c34b5.

Cause of route-8's hold miss in the final revision
--------------------------------------------------

In route-8 the final revision's flow saw +4.3 ps of hold at the AXI4
read-data inputs where sign-off saw -24.9 ps at FF. The port budgets count
from the clock arrival of a reference register near the mean of the tree
(Ports and registers of athabasca, section Port budgets). The tree script
read the constraints at its start, so it chose that register before it
balanced the port registers, and once the balance had moved the tree the
chosen register
(`u_ws_sequencer.u_write_data_port.u_spare.q[69]`) came out at 482.7 ps
against a mean of 405.5 ps at SS, 77 ps late. Every input delay in the flow
counted from that late clock, which made input hold look 29 ps easier than
sign-off's. Since commit 4943046 the final revision's tree stage reads the
constraints again after the balance, the SRAM lead and the APB moves, so that
the reference register is chosen on the tree as built (`TREE_REREAD_SDC=1`,
set only for the final revision; the base revision keeps the tree stage it
was signed off with).

Base revision
-------------

Every figure equals route-8's, bit for bit in the recorded rows.
`SIGNOFF PASS athabasca`, 29 checks passed, in the run's own sign-off step;
the project's own steps passed, 7 of 7.

=====================================  ========================================
Figure                                 route-9, sign-off, base revision
=====================================  ========================================
setup at SS                            +17.2 ps (func); +180.0 TT, +240.1 FF
hold at FF                             +1.4 ps func, +0.8 ps shift
port skew of core_clk                  54.4 ps SS, 38.8 TT, 30.0 FF (55.6)
clock slew at TT                       33.5 ps (60)
static IR drop                         1.81% VDD (11.4 mV)
power at TT                            73.6 mW
cells                                  70,781 synthesized, 75,785 placed
utilization, `check_floorplan.py`      52.9%
=====================================  ========================================

Final revision
--------------

The flow's post-route hold was +3.5 ps, and sign-off's parasitics gave the
same +3.5 ps at FF: the two now agree. Setup before the ECO stage was
-15.6 ps at SS. The ECO stage moved 37 cells to SLVT, needed no new wire,
and closed setup at +0.3 ps. `SIGNOFF PASS athabasca_final`, 29 checks
passed (antenna, rebuilt, levels, faults and record had nothing to judge).

=====================================  ========================================
Figure                                 route-9, sign-off, final revision
=====================================  ========================================
setup at SS                            +0.3 ps (func); +177.4 TT, +240.9 FF
hold at FF                             +3.5 ps func, +3.5 ps shift
port skew of core_clk                  40.0 ps SS, 29.4 TT, 23.8 FF (55.6)
clock slew at TT                       34.0 ps (60)
static IR drop                         1.83% VDD (11.5 mV)
power at TT                            75.8 mW
cells                                  86,896 synthesized, 95,301 placed
frozen pins, pin order, outline        pass
bench                                  latency 6, switch 267 cycles
coverage, mutants                      100% / 99.7%, 29 of 30, 19 of 20
=====================================  ========================================

The worst port register at SS is `u_lend_table.target[173]`. Views were built
for both revisions: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF,
and the SDC of both modes.

The final revision's own steps: 8 passed and 1 failed. `make check-reset-x`
could not run: Icarus Verilog 13 stops at the lending RTL with "Array index
expressions must be constant here" at `share_table.sv` lines 135, 137 and
139 (`margin[vf][DEFICIT_BITS-1]` of a packed 2-D array) and `lend_table.sv`
lines 88 and 99 (`slot_queue[slot][QUEUE_BITS-1:INDEX_BITS]`). Commit b5c34b5
runs the final revision's reset check on the RTL as Yosys elaborates it
(README, section Building and testing). The scan shift (eight chains of
1,526 or 1,527 flops), the scan port proof, the floorplan script, the SLVT
share, the equivalence proofs, the frozen-layout check and its two damage
cases passed.

ECO repair with new wires
-------------------------

The ECO stage of commit 4943046 removes the wires at the cell named by
DRT-1231 and its neighbours and routes again, up to eight times, before it
falls back to routing every signal wire. It was tried on route-8's final
database before this run, outside `make`:

* a plain detailed route of the unchanged routed database stops with the
  same DRT-1231 at the scan-enable pin of `slot_valid[7]`, so the error is
  not caused by the ECO's own changes;
* with the retry the router gets past DRT-1231 (32 wires removed), but with
  route-8's 131 new hold cells it stalls at 936 violations (508 of them on
  nets of more than 20 pins), the same count as the whole-block reroute;
  without removing the neighbours' wires it ends at 121 violations.

So a repair that needs new wires still does not route clean. Route-9's ECO
stage needed none; a later run that does would fail in this stage.

Left thin: setup +0.3 ps at SS in the final revision, hold +0.8 ps in shift
in the base revision, and 1.2 ps of port-skew margin at SS in the base
revision.
