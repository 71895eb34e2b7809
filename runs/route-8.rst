route-8: both revisions from one clean make signoff
===================================================

.. image:: route-8.png
   :width: 300

The run started at 05:38 UTC from an empty build folder in a fresh clone of
commit 6a125bb, with `make signoff SIGNOFF_FLAGS=--record`, each revision on
eight threads. The RTL is that of commit 4f26afa, with `eco/lending.patch`
for the final revision. No stage was run by hand.

Two changes since route-6 lead into it. The first is the balance of the port
registers of `core_clk` after the tree, which route-6 left open. The second
is a fix to the make files, found when the first clean start of this run (at
commit 64bb11c) stopped: under the parallel make of both revisions, the
flow's do- targets of one stage ran at once, so detailed placement of the
final revision read the resized database before it was written and the
base revision's copy of the tree database ran before the tree. Route-7 had
stopped in the same two places. Each flow make runs serially since commit
6a125bb.

Port skew of core_clk
---------------------

Sign-off holds every register on a port path within 5% of the period
(55.6 ps) of the mean register arrival. In route-6 the tree builder had left
the leaves of the dispatch slices about 60 ps early and the gated slices of
the AXI4 and pipe-state ports, whose gates it hung on late taps, about 60 ps
late. The worst register read 75.5 ps from the mean at the tree stage and
71.6 ps in sign-off. The tree script now traces each group of port registers
to its head, the first buffer or clock gate on the register tree, moves late
heads to earlier taps of the tree builder's own buffers and puts delay
buffers ahead of early heads. In this run it moved 24 heads and added 41
delay buffers, and the worst of the flow's 1,444 port registers went from
91.0 ps to 29.0 ps from the mean by placement estimates at SS.

=====================  ==================  ==================
Worst port register    route-6             route-8
=====================  ==================  ==================
tree stage, SS         75.5 ps             39.1 ps [a]_
sign-off, SS           71.6 ps (fail)      54.4 ps (pass)
sign-off, TT           51.2 ps             38.8 ps
sign-off, FF           39.4 ps             30.0 ps
=====================  ==================  ==================

.. [a] `make clock-report` on the tree database of route-6's placement with
   the new script, before this run. The ECO stage's report of this run
   gives 37.4 ps at SS over the flow's groups of port registers.

The margin at SS is 1.2 ps. Sign-off counts 1,457 port registers and the
flow 1,444, and the worst one in sign-off,
`u_scheduler.u_descriptor_table.access_bank[1]` at 379.8 ps against a mean
of 434.2 ps, is one of the 13 that the flow leaves out: the script takes
only the doorbell, dispatch, pipe-state and AXI4 ports, and this register
lies behind an APB path. Those ports belong in the script's list.

Base revision
-------------

Synthesis gave 70,781 cells and placement 75,785. Global routing had no
overflow and detailed routing ended with 0 violations after 27 minutes. The
flow's final report read -27.7 ps of setup at SS before the ECO stage. The
worst paths are those of route-6: the clock-gate enables of the share table
behind the share-sum refusal (-27.7, -24.4, -16.3 and -6.2 ps at VFs 13, 15,
14 and 12) and one path into `slot_idle[8]` of the slot table (-16.1 ps).
The ECO stage moved 42 cells of those paths to SLVT and closed setup at
+17.2 ps with hold at +1.4 ps, and no new wire.

`signoff run` ended in `SIGNOFF FAIL` with 28 checks passing. The clocks
check failed only on the row of `signoff/pending` that held the port skew
open, because that item now passes. The row was removed (commit 0904a8a),
and the sign-off command was run again on the same database from a clone of
that commit (`signoff run signoff/athabasca.toml --record`): `SIGNOFF PASS
athabasca`, 29 checks passed. That run took the bench of commit 7056a89.
The project's own checks of `make signoff` all passed in the clean run.

=====================================  ========================================
Figure                                 route-8, sign-off
=====================================  ========================================
setup at SS                            +17.2 ps (func); +180.0 TT, +240.1 FF
hold at FF                             +1.4 ps func, +0.8 ps shift
port skew of core_clk                  54.4 ps SS, 38.8 TT, 30.0 FF (55.6)
clock slew at TT                       33.5 ps (60)
static IR drop                         1.81% VDD (11.4 mV), 1.75% VSS
power at TT                            73.6 mW
DRC, LVS, routing                      0 violations, pass
utilization, `check_floorplan.py`      52.9%
SLVT share                             0.88% (664 cells)
bench                                  16 of 16, latency 6, switch 267 cycles
coverage, mutants                      100% / 99.7%, 29 of 30, 19 of 20
scan shift, scan ports, reset-x        pass
equivalence proofs                     pass
=====================================  ========================================

The SRAM macros are clocked 60 to 83 ps ahead of the mean register clock at
SS, 46 to 63 ps at TT and 38 to 53 ps at FF, which the specification takes
as the design values. Clock slew is 45.7 ps at SS at the clock pin of
descriptor bank 3.

Final revision
--------------

The final revision ran beside the base revision through the same flow. Its
tree took 54 minutes, most of it in hold repair (4,473 hold buffers, +2.5%
of area, against 4,775 endpoints that missed hold by up to 136 ps after the
port balance, at scan inputs of the write FIFO). The balance left its port
registers within 26.5 ps of the mean by placement estimates. Global routing
had no overflow (34.2% of the resources), detailed routing ended with 0
violations after 32 minutes, and `flow/check_floorplan.py` reads 63.8%
utilization on the routed database (95,073 cells at global route).

With the sign-off parasitics the routed final revision had -6.5 ps of setup
and -24.9 ps of hold at FF (-1,032 ps in total). The worst hold paths run
from the AXI4 read-data inputs to the registers of the read-data slice
(`axi_rdata[36]` to `u_ws_sequencer.u_read_data_port.u_spare.q[36]`,
-21.1 ps in func), whose clock the balance left late of the mean while
their input delay counts from the mean at 0 ps minimum. The ECO stage
closed setup with 17 SLVT swaps (+10.5 ps) and hold with the resizer (+5.1
ps, 131 cells new or resized), which needs new wires. Its router stopped in
the repair pass with DRT-1231 at the scan-enable pin of
`u_scheduler.u_slot_table.slot_valid[7]`, a cell that it had not changed,
after the wires of 1,628 neighbouring nets had been removed. The fallback
removed every signal wire and routed again, and left 936 violations after
64 passes (429 shorts, 404 end-of-line keep-outs, mostly on M2 and M3), so
the stage stopped and `make signoff` ended without views, sign-off or own
checks for the final revision.

What the next run of the final revision needs:

* a hold margin at the input ports of the AXI4 and pipe-state slices in the
  tree stage's repair, or a balance that keeps those registers at or ahead
  of the mean, so that routing leaves no hold miss for the ECO stage;
* an ECO router retry that removes the wires of the nets at the pin named
  by DRT-1231 and routes again, as the sign-off tool's notes describe,
  before it falls back to routing every signal wire;
* the APB ports in the balance step's list of port registers.

Left unchecked or thin: the hold slack is under 1.5 ps at FF in both modes,
and the port skew has 1.2 ps of margin at SS.
