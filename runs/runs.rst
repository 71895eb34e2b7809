Runs of athabasca
=================

Each row is one run of the flow at 900 MHz (1111 ps). Setup slack is at SS
(0.63 V, 100 C) with 5% OCV, hold at FF, both with 33 ps and 8 ps of
uncertainty. Before the clock tree the clocks are ideal and wires are
estimated from the placement. Utilization is standard-cell area over core
area less macro area. Up to route-1 it left out tap cells, and from route-2
on it counts every standard cell but fill and decap (route-1 would read
55.4% that way). Each run that decided something has a record of its own
below.

=========  ================  =========  ========  ========  ==========  ========  ===========  =========  =========
Run        Outline (um)      Stage      WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC markers  Instances  Util.
=========  ================  =========  ========  ========  ==========  ========  ===========  =========  =========
trial-0    116.64 x 186.84   placement  -199      -104,344  n/a         n/a       n/a          69,920     74% [1]_
trial-1    126.36 x 202.23   placement  +38.7     0         -14.9       0         n/a          70,153     48.1%
trial-2    126.36 x 202.23   placement  -44.6     -51.9     -15.0       0         n/a          72,799     50.3%
route-1    126.36 x 202.23   GDS        -23.3     -406      -2.9        0         0            164,270    54.8% [2]_
route-2    129.492 x 207.36  GDS        -4.2      -8.4      -12.0 [3]_  0         0            168,932    52.8% [2]_
route-3    129.492 x 207.36  final      -23.0     -27.2     +2.1        0         0            n/a        n/a [4]_
route-4    129.492 x 207.36  GDS, ECO   +12.1     0         +6.2        0         0            169,925    53.0% [2]_
route-6    129.492 x 207.36  GDS, ECO   +11.6     0         +0.6 [7]_   0         0            n/a        53.0% [2]_
route-7    129.492 x 207.36  tree       n/a       n/a       n/a         n/a       n/a          n/a        n/a [5]_
final-1    129.492 x 207.36  placement  n/a       n/a       n/a         n/a       n/a          91,888     58.2% [6]_
route-8    129.492 x 207.36  GDS, ECO   +17.2     0         +0.8 [8]_   0         0            n/a        52.9% [2]_
route-9    129.492 x 207.36  GDS, ECO   +0.3      0         +3.5 [9]_   0         0            95,301     n/a [9]_
route-10   129.492 x 207.36  GDS, ECO   +0.3      0         +3.5 [10]_  0         0            95,301     63.9% [2]_
route-10b  129.492 x 207.36  GDS, ECO   +0.3      0         +3.5 [10]_  0         0            95,301     63.9% [2]_
final-2    129.492 x 207.36  placement  -66.1     -4,350    n/a         n/a       n/a          82,148     53.3% [11]_
route-11   129.492 x 207.36  GDS, ECO   +14.7     0         +4.1 [11]_  n/a       0            89,665     58.7% [2]_
final-3    129.492 x 207.36  glob. rt.  +20.0     0         n/a         n/a       n/a          87,513     58.0% [12]_
route-12   129.492 x 207.36  GDS, ECO   +13.7     0         +4.1 [13]_  0         0            89,571     58.7% [2]_
eco-2      129.492 x 207.36  ECO        +13.7     0         +4.1 [14]_  0         0            n/a        n/a
route-13   129.492 x 207.36  GDS, ECO   +13.7     0         +4.1 [15]_  0         0            89,573     58.7% [2]_
=========  ================  =========  ========  ========  ==========  ========  ===========  =========  =========

.. [2] Sign-off figures, with parasitics extracted from the layout.
   Instances include fill cells.
.. [3] In shift at FF. Hold in func at FF was +2.1 ps.
.. [4] The flow's own figures after routing. The run was stopped before its
   GDS, once route-4 superseded it.
.. [5] A clean run of both revisions with `make signoff`. It stopped in the
   tree (base) and in placement (final revision). A second make left from an
   earlier start was taken for the cause at the time, but the clean start of
   commit 64bb11c stopped in the same two places with no other make running:
   under the parallel make of both revisions, the flow's do- targets of one
   stage ran at once, so detailed placement read the resized database before
   it was written and the tree's copy ran before the tree. Each flow make
   runs serially since commit 6a125bb. No figures.
.. [6] The final revision with share lending, placed by `make final-flow`
   (commit 67f1251) and stopped after placement for lack of time. Cells and
   utilization from `flow/check_floorplan.py`.
.. [7] In shift at FF; +1.05 ps in func at FF. Instances with fill were not
   counted in this run (75,917 placed standard cells without taps and fill).
.. [8] In shift at FF; +1.4 ps in func at FF. The base revision of the clean
   run of both revisions, `SIGNOFF PASS` once the stale pending row was
   removed. The final revision of the same run is in its record.
.. [9] The final revision of the clean run of both revisions, `SIGNOFF PASS`
   for both; the base revision's figures equal route-8's. Placed cells
   without fill. The utilization script's figure of this run was lost with
   its build folder.
.. [10] The final revision of the clean run that release 1.0 comes from,
   with every recorded figure equal to route-9's; `SIGNOFF PASS` for both
   revisions, also with `--release`. Utilization from `flow/check_floorplan.py`
   on the signed database; placed cells without fill.
.. [11] Final revision only, with the redesigned lending logic. Setup and
   hold from the ECO stage's report on sign-off parasitics; final-2 at
   placement with ideal clocks, TNS in ps. Instances are
   `flow/check_floorplan.py`'s cell counts.
.. [12] The third area design of the lending logic, taken through the tree
   stage and global route on four threads; setup from the flow's repair at
   global route. Cells and utilization from `flow/check_floorplan.py`.
.. [13] Both revisions from one clean `make signoff` of commit 7b4c4ae;
   the row gives the final revision, `SIGNOFF FAIL` on the port skew of
   `core_clk` at SS (65.8 ps). The base revision's figures equal
   route-10's, `SIGNOFF PASS` also with `--release`.
.. [14] Route-12's final revision with its ECO stage run again on a copy of
   the routed database, moving 17 early port registers behind two buffers;
   sign-off figures, port skew of `core_clk` 45.4 ps at SS. Not a clean run.
.. [15] Release 1.1: both revisions from one clean `make signoff` of commit
   50b6637; the row gives the final revision, `SIGNOFF PASS` for both
   revisions, also with `--release`. Port skew of `core_clk` 45.4 ps at SS.
   The base revision's figures equal route-10's.
.. [1] As the flow reports it, macros included, on the first RTL drop at
   SLOTS = 32. The placer raised its target density from 0.62 to 0.77.

Records
-------

* `trial-1-place.rst`: the first placement at the widened outline.
* `trial-2-place.rst`: placement after the scheduler fixes from model checking.
* `route-1.rst`: the first routed run and its whole sign-off run.
* `route-2.rst`: the first run on the frozen outline, with every check run
  on a readable final netlist.
* `route-4.rst`: the frozen RTL with the ECO stage; `SIGNOFF OPEN` with the
  IR drop on VDD and the clock slew at TT open.
* `refused-candidates.rst`: the bench run that showed refused candidates
  blocking a pointer bank, before and after the VF-choice fix.
* `route-6.rst`: the VF-choice fix, the new macro grid and the cut clock
  wires; the ECO stage rebuilt around SLVT swaps; `SIGNOFF FAIL` on the port
  skew of `core_clk` at SS alone.
* `route-8.rst`: the clean run of both revisions; the port registers of
  `core_clk` balanced after the tree; `SIGNOFF PASS` for the base revision.
* `route-9.rst`: the clean run in which the final revision's tree stage
  reads the constraints again after the port balance; `SIGNOFF PASS` for
  both revisions; the ECO stage's router experiments on route-8's database.
* `route-10b.rst`: release 1.0 built again on a new machine, with the same
  figures.
* `route-11.rst`: the final revision with the first area design of the
  lending logic, and the ECO stage routing 57 new cells clean.
* `final-2.rst`: the second area design, placed.
* `final-3.rst`: the third area design, taken to global route.
* `route-12.rst`: the clean run of both revisions with the first area
  design; the final revision failed on the port skew of `core_clk`.
* `route-13.rst`: release 1.1, the clean run of commit 50b6637 with both
  revisions' `--release` runs.
* `eco-2.rst`: route-12's ECO stage again with the early port registers
  moved behind buffers; the clocks check passes at 45.4 ps.
* `eco-1.rst`: the ECO stage's setup and hold targets on a copy of release
  1.0's final revision, and why its setup repair swaps no pins.
* `route-10.rst`: release 1.0, the clean run of commit b5c34b5 with both
  revisions' `--release` runs.
* `lending-area.rst`: area-1, the final revision's area by unit and by
  lending function at synthesis, against the base revision (release 1.0).
* `function-7056a89.rst`: bench, coverage and mutants of both revisions after
  the seed-7 correction and the lend-table sweeps.
* `ci-1.rst`: CI with the final revision's function checks, failing on a
  fault in the lending patch alone and passing without it.
