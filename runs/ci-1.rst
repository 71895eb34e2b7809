ci-1: the final revision's function checks in CI
=================================================

CI ran the base revision alone: `make function` and `make check-reset-x`
judged only the base RTL and bench, and the final revision's bench, coverage,
mutants and reset check ran only inside `make signoff`. A failing lending
bench, or a base file that moved under `eco/lending.patch`, therefore stopped
only the next `make signoff`. `make ci` now runs a third list beside the two
others, `make function-final` (signoff's lock, design, bench, coverage and
mutants on `signoff/athabasca_final.toml`) and `make check-reset-x-final`,
both on the copies that `make final-rtl final-tb` patch without fuzz.

Fault in the final revision alone
---------------------------------

In a clone of commit 50b6637 with the new `Makefile`, the lending patch was
changed to write 0 into every VF's allowance in place of the quotient
(`+        allowance[vf] <= '0;`), which leaves the base revision untouched.
`.ci/run` with an empty build folder and an empty HOME then failed on the
final list alone:

.. code-block:: text

   21:16:24 FAIL  bench        11 of 16 items passed, 244 s
   21:17:36 SIGNOFF FAIL athabasca_final (not signed off): 2 passed; failed: bench, coverage, mutants; ...
   21:17:39 ci-function-final: 1 passed, 1 failed
   21:17:41 ci-function: 3 passed, 0 failed
   21:31:40 ci-flow: 5 passed, 0 failed
   21:31:40 ci: failed

The failed bench runs were lend_off then lend_workload, lend_weighted,
lend_counters, lend_toggle and latency with lending then lend_reclaim, each
with "did not borrow" or a like message. Coverage and mutants stopped in
error because their runs need a passing bench. `make check-reset-x-final`
passed, as it should, since the fault leaves every reset in place.

Clean run
---------

`.ci/run` on a clone of commit f1b67ab, with an empty build folder and an
empty HOME, passed:

=========================  ==========  ==================
List                       Result      Ended after
=========================  ==========  ==================
ci-function (base)         3 of 3      6 min 36 s
ci-function-final          2 of 2      9 min 14 s
ci-flow                    5 of 5      23 min 17 s
whole `.ci/run`            passed      23 min 17 s
=========================  ==========  ==================

Both runs shared the machine with a clean `make signoff` of both revisions
on 16 threads (load average about 21 on 15 cores), so the times are longer
than on an idle machine. The flow list sets CI's time, and the two function
lists end well before it.

On an idle machine, `.ci/run` at commit 2030c2a, with the simulation lists
on eight threads each, took 22 min 13 s. The three lists then asked for 24
threads on 15 cores while the flow list ran synthesis and placement, so the
simulation lists now run on four threads each (`CI_JOBS`, commit 14a7b27).
On an idle machine that took 20 min 46 s:

=========================  ==========  ==================  ==================
List                       Result      2030c2a, 8 threads  14a7b27, 4 threads
=========================  ==========  ==================  ==================
ci-function (base)         3 of 3      6 min 2 s           8 min 47 s
ci-function-final          2 of 2      8 min 46 s          13 min 35 s
ci-flow                    5 of 5      22 min 13 s         20 min 45 s
whole `.ci/run`            passed      22 min 13 s         20 min 46 s
=========================  ==========  ==================  ==================

The aim of 20 minutes is missed by 46 s. The flow list sets that time;
`.ci/run` at commit 865843e, before the final revision's list was added,
took 20 minutes.
