final-3: the third area design of the lending logic
====================================================

This run tried a third design of the final revision's lending logic for
area. It starts from the first design with the TICK rule (commit 742786b)
and changes the parts that a fresh ablation of that design showed to be
largest. Nothing that is seen at a port or in a register changes, so the
specification's settle bounds, the interface document and the reference
model stand as they are. The design is kept as `runs/final-3-lending.patch`,
which applies to `rtl/` in place of `eco/lending.patch`:

.. code-block:: text

   make final-rtl FINAL_PATCH=runs/final-3-lending.patch

It is not the design of the repository, because it was finished while the
clean run of the first design (route-12) was under way, and it was taken only to
global routing, where it stood at 58.0% against 56%.

Where the first design's area was
---------------------------------

Each row is the fall in `lend_table` area, synthesized with the hierarchy
kept as in run record area-1, when that part alone is replaced by a stand-in
from the unit's own inputs. The whole unit was 1,115.9 um2.

==================================================  =========
Part of the first design                            um2
==================================================  =========
counters: 512 flops, increment select,              489.8
incrementer, next-state logic, count read-back
allowance multiplier, divider and their registers   90.4
16:1 select of the count read-back alone            82.1
per-slot lendable terms (`waiting_now[owner]`)      75.8
stale popcount                                      41.4
pool and weight sums                                13.4
==================================================  =========

The counters cost three times their flops, in the per-bit clear and hold
multiplexers and in the selects by VF.

Changes
-------

* Each VF's pair of counts sits behind one clock gate and loads from the
  shared incrementer, which writes both counts of the counting VF. A LEND
  write or a core reset sets a cleared flag of the VF (16 flops) instead of
  writing zeros. While the flag is set, LEND[v] reads 0 and the next count
  starts from 0 and drops the flag, so the 512 count flops need no reset, no
  clear and no hold multiplexer. The second design had put 32 gates and a
  clear on each of the 512 bits, which measured 32.5 um2 more.
* The slots in use, class flags and allowance of each VF sit behind clock
  gates of their own (48 new gates in all, 201 in the flat netlist against
  153), loading a shared next value.
* The pool, weight, sums, slots in use, divisor and quotient are 5 bits at
  24 slots, and the dividend 8 bits (the second design's change, extended).
  The divider was compared exhaustively with ceil(P x min(s, W) / W) at 24,
  32, 40 and 48 slots.
* Every select by VF (count read-back, increment pair, held count and share
  of the next turn, quiet and waiting flags) is an AND-OR tree on one decode
  of its index. The turn decode also drives the gate enables, and the owner
  decode of the lendable terms is the one that the map engine builds.
* The waiting term of each VF comes from the queue pick (the second
  design's change): `queue_pick_vf` grows by 88.1 um2 and `lend_table`
  shrinks by 132.7 um2.

A bit-serial allowance unit could save at most about 30 um2 of the 52.2 um2
of arithmetic left, and would move the allowance's settle bound from m + 50
to m + 252 cycles, past the 160 cycles that the locked bench waits. One
shared select for the increment and the read-back would save at most
82.1 um2, but counted decisions can come in every cycle (the bench's VF 4
borrows 8 slots in a row), so a LEND read would either wait without bound
or defer counts. Neither was taken.

Results
-------

The patch passed `make final-lint` (also at SLOTS = 32 and 48),
`make check-reset-x-final` and the final bench (`signoff run
signoff/athabasca_final.toml --only lock,design,bench`: lock 2 of 2, design
14 of 14, bench 16 of 16, switch interval 267 cycles, dispatch latency 6
cycles). The reference model's 32 tests pass unchanged.

The first and third designs were also run in lockstep as two Verilator
models of the whole block, from reset, with the same random stimulus on
every port (APB accesses to every lending register and to shares, slices,
TICK and CONTROL, doorbells, pipe and AXI4 responses with random delays,
core and APB resets), and compared in every cycle at every output, in the
APB read data, and in the lend table's allowances and lendable flags. Over
65 seeds and 115 million core cycles, with 246,855 borrows and 37,324
take-backs counted and the counts forced near 65,535 in five seeds, no
difference was found. A copy of the third design with one allowance off by
one failed within 18,510 cycles, and one whose borrow count wrapped failed
within 61,347. The harness is outside the repository. Its models are
two-state with every register at 0 after power-up, so the third design's
registers without reset were not tried from other start values, and
`scan_en` and `test_mode` were held low.

==================================  ============  ============  ============
Item                                first design  second        third design
                                                  design
==================================  ============  ============  ============
`lend_table`, hierarchy kept        1,115.9 um2   864.9 um2     655.9 um2
lending over the base revision,     1,205.7 um2   1,067.1 um2   820.0 um2
hierarchy kept                      (12.8%)       (11.3%)       (8.7%)
flat synthesis, cells               80,315        not recorded  75,981
flat synthesis, cell area           9,954.5 um2   9,960.6 um2   9,588.7 um2
utilization at placement            53.0%         53.3%         51.8%
utilization at global route         58.7%         not run       58.0%
==================================  ============  ============  ============

The flat figures of the first and third designs are from runs side by side
on the same day, both with the TICK rule. The second design's are from run
record final-2, without it. The third design was placed with `make
check-floorplan` on four threads (79,298 cells, 10,625 um2 of standard
cells) and taken through the tree stage and global route with `make grt` on
four threads. The clean run route-12 placed the first design at 53.0% (81,820
cells, 10,860 um2) and reached global route at 58.7% (89,560 cells,
12,031 um2) on eight, the same as its routed figure. All figures are from
`flow/check_floorplan.py --revision final`.

At global route the third design had 87,513 cells and 11,890 um2, so of the
235 um2 that it saved at placement only 141 um2 remained. Its tree stage
inserted 184 hold buffers and its repair at global route moved 172 cells to
another Vt, ending at +20.0 ps of setup at SS (flow parasitics):

.. code-block:: text

   [INFO RSZ-0032] Inserted 184 hold buffers.
   final |  0 | 244 | 14 | 0 | 37 | +0.0% | 20.066 | ... | u_scheduler.u_slot_table.idle_through[5]
   PASS utilization: 58.0% (87513 cells, 11890 um2 over 26129 um2 core less 5618 um2 of macros)
   FAIL utilization plan: 58.0% placed, final revision planned at most 56% once routed

In `lend_table` of the third design the counters still hold 304.1 um2, the
lendable terms 62.3, the arithmetic 52.2 and the popcount 24.3, and about
213 um2 are the required registers with their logic.

What limits the figure
----------------------

The base revision is frozen at 52.9% routed, within the specification's
tolerance of 52% plus 1 point, and the final revision grows from placement
to global route by 5.7 to 6.2 points with the tree, hold buffers and
repair. For 56% once routed the final revision would have to add no more
than about 5.9% to the base revision's routed cell area. The third design
adds 9.6% at global route, the first 11.0% once routed. With the hierarchy
kept the third design's lending logic is 8.7% of the base revision's cell
area, close to the requirements' estimate of about 8%, and its counters
alone are 3.2%. The requirements' 56% follows from that estimate on a base
of exactly 52% (52% x 1.08). On the base revision's 52.9% the same 8% gives
57.1%, and the third design's larger growth in the tree stage adds the rest.

Not checked: detailed routing, the ECO stage, gate-level simulation and
sign-off of the third design.
