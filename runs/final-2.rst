final-2: the second area design of the lending logic, placed
============================================================

This run tried a second design of the final revision's lending logic for
area, on top of the first (run route-11): the 32 lend counters behind clock
gates, the per-VF waiting terms taken from the queue pick, and the allowance
dividend sized to its range. It was judged at placement, and it is not the
design that the repository keeps, because it placed no smaller than the first.

Changes
-------

* Each counter of LEND[v] sits behind the block's clock-gate wrapper, open
  only in the cycle in which its VF counts or the register is cleared, with
  the next value from the shared incrementer or zero. The per-bit hold
  multiplexers go. The gates map to `ICGx1_ASAP7_75t_L` with `SE` on
  `scan_en`, like the slot table's budget gates (185 clock gates in the flat
  netlist against 153).
* Each queue-pick unit gives `|(ready & ~busy)` of its VF, and the lend
  table uses it with the candidate and refused-candidate terms instead of
  forming the 1,024 terms again.
* A VF is never lender and wanting in one turn, so P + W <= `SLOTS`, and the
  dividend P x min(s, W) + W - 1 is at most W (`SLOTS` + 1 - W) - 1: 155 at
  `SLOTS` = 24 (8 bits), 599 at 48 (10 bits), against 12 bits before.

Results
-------

The patch passed Verilator lint and `make check-reset-x-final`, and the
final bench passed 15 of 16 items. The miss was the run `lend_off` then
`lend_workload`, which failed as on the first design before the TICK rule
(a TICK write clears the stale flags) was added there. The flow ran on four
threads to placement (`make place` with `TREE_REREAD_SDC=1`), and
`flow/check_floorplan.py` read `3_place.odb`.

==================================  =================  =================  =================
Item                                release 1.0        first design       second design
                                    (route-10)         (route-11)         (final-2)
==================================  =================  =================  =================
lend_table, hierarchy kept          2,059.5 um2        1,115.9 um2        864.9 um2
lending, hierarchy kept, share of   23.0%              13.1%              11.3%
the base cell area (9,450.4 um2)
flat synthesis, all cells           86,896             79,616             not recorded
flat synthesis, cell area           10,746.4 um2       9,903.1 um2        9,960.6 um2
placed cells                        91,888             81,931             82,148
utilization at placement            58.2%              53.0%              53.3%
==================================  =================  =================  =================

With the hierarchy kept the three changes saved 171.1 um2 (clock gates
114.0, shared waiting terms 44.5, dividend 22.5), but the flow's flat
synthesis, which maps for delay at 1111 ps, came out 57 um2 larger than the
first design's. Flat synthesis of copies with one change left out each read
15,332.6 to 15,549.8 um2 with the macros, so its scatter between designs
(about 130 um2) is as large as the saving. The placed figure follows the flat
netlist.

Setup at placement, with ideal clocks, read -66.1 ps (TNS -4.35 ns) against
-137.5 ps (-86.9 ns) for the first design. The gated counters' enables lose
the clock-gate insertion delay once the tree is built, and that was not
checked, since the run stopped at placement.

What limits the figure
----------------------

Placement adds no tree and no repair. On the frozen outline both revisions
have grown by 5.4 to 5.7 points from placement to the routed block
(route-10: 47.5% to 52.9% base, 58.2% to 63.9% final; route-11: 53.0% to
58.7%). The routed final revision lands at 56% only if it places at about
50.5%, which needs about 500 um2 less logic at placement than either design
here. Of the lending logic, the registers that the specification requires
(the 512 counter flops of the 16-bit LEND fields, the allowances, slots in
use, class flags, pool and weight, and the loop's per-slot and per-VF
flags, about 980 flops) and the terms in the victim loop hold about 400 um2
before any arithmetic (run record area-1). Nothing in the function was cut
for a figure, so a third design was not tried in this run.
