function-7056a89: bench, coverage and mutants of both revisions
===============================================================

Both revisions' function sets were run on the bench of commit 7056a89, which
corrects the victim-order check of the pipe model (`test=switch` with
`+seed=7`) and adds the stale-slot and allowance sweeps to
`test=lend_weighted`. The RTL is that of commit 4f26afa with
`eco/lending.patch` for the final revision.

    signoff run signoff/athabasca.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/athabasca_final.toml --only lock,design,bench,coverage,mutants -j 4

Both end in `PARTIAL`, because only these five checks ran, and each of the
five passes.

==========================  ===============  ================
Figure                      Base revision    Final revision
==========================  ===============  ================
bench items                 16 of 16         16 of 16
doorbell to dispatch        6 cycles         6 cycles
switch interval             267 cycles       267 cycles
lines                       100% (692)       100% (829)
branches                    99.66% (289/290) 99.70% (333/334)
mutants                     29 of 30         29 of 30
control mutants             19 of 20         19 of 20
RTL simulation              8.4 s            17.3 s
==========================  ===============  ================

The base revision's survivors are mutants 9 and 108, which `make equivalence`
proves equivalent. The final revision's are mutants 10 and 109, the same two
staging write enables in its own draw. Before the sweeps the final revision
caught 28 of 30 and 18 of 20, with mutants 7 (a stale-slot term of the lend
table held at 0) and 95 (bit 2 of an allowance held at 0) surviving. On
copies of the final RTL with either mutant put in by hand, the new
`test=lend_weighted` fails (LEND_STATE of VF 2 reads 0x140 for 0x40, and the
allowance of VF 14 reads 3 for 22), and the old bench passes.

The branch that neither revision covers is the reset synchronizer's line 21.
