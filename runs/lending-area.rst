area-1: where the lending area goes
===================================

The final revision of release 1.0 adds 2,173.1 um2 of standard cells to the
base revision when both are synthesized with the hierarchy kept. That is 23.0%
of the base revision's standard-cell area of 9,450.4 um2 (78,572 cells, the ten
SRAM macros left out), against about 8% in the plan for the whole drop. The
new unit `lend_table` holds 2,059.5 um2 of it (21.8%). The lending terms in
the share table, map engine, queue pick, slot table and register glue hold
the other 1.2%. The RTL measured is that of release 1.0, commit b5c34b5, and
`eco/lending.patch` has not changed since.

Method
------

Each revision was synthesized by the flow's synthesis stage with the
hierarchy kept and every other setting as in the flow. The base revision was
synthesized from `rtl/`, the final revision and each copy below as follows.

.. code-block:: text

   make final-rtl
   make FLOW_WORK=$AREA/VARIANT SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
     VERILOG_FILES="$(echo $AREA/VARIANT-rtl/*.sv)" synth

`$AREA` is a folder outside the repository. The share of each lending
function was measured by ablation. In a copy of `build/final/rtl`
(`$AREA/VARIANT-rtl`), only that function was removed from `lend_table`, and
its result was replaced by a stand-in taken from the unit's own inputs, with
every port kept, so that no other logic lost its load. The function's area is the fall in `lend_table`
area against an unmodified copy, which was synthesized the same way and gave
a report identical byte for byte to the final revision's. Each run took 2.5
to 4 minutes on one thread.

=========================  ============================================================
Copy                       Change in `lend_table`
=========================  ============================================================
(a) stale counts           each VF's count of stale slots replaced by six input bits, so
                           the slots-in-use subtractors stay whole
(b) allowances             multipliers, targets, step flags, comparators, weight sample
                           and step phase removed, the allowance output driven by the
                           share
(c) counters               both counts of each VF replaced by sixteen input bits, the
                           read-back unchanged
(c) increment only         the counts shift in ones, or load input bits, under the same
                           enable and clear (two copies)
(d) read-back              the read data tied to 0, the counters kept by a `keep`
                           attribute
(e) waiting terms          one ready bit per VF in place of the 64-bit AND-OR, the
                           candidate and refused-candidate terms kept
(f) pool and weight        the pool and weight sums replaced by the share sum and the
                           share of VF 0, the lender and wanting terms by the quiet and
                           waiting flags, the pool, weight and wanting registers kept
(g) lendable flags         the outputs driven by the stale flags, their 24 flops removed
(a) to (g) together        all seven changes, the read data tied to 0 and the
                           remaining registers kept by `keep`
=========================  ============================================================

Lines of `synth_stat.txt` for `lend_table`, in the final revision and in the
copy without the allowances:

.. code-block:: text

   === lend_table$athabasca.u_scheduler.u_lend_table ===
       18312 2.06E+03 cells
        1035  301.806   DFFHQNx1_ASAP7_75t_L
      Chip area for module '\lend_table$athabasca.u_scheduler.u_lend_table': 2059.527060

   === lend_table$athabasca.u_scheduler.u_lend_table ===
       11990 1.34E+03 cells
         708  206.453   DFFHQNx1_ASAP7_75t_L
      Chip area for module '\lend_table$athabasca.u_scheduler.u_lend_table': 1335.761280

By unit
-------

Areas are of standard cells only. The ten SRAM macros (5,503.8 um2) are the
same in both revisions and are left out of every row and of the reference
for the percentages.

===================================  ==========  ========  ===========  =========  =========  =========
Unit                                 Base cells  Base um2  Final cells  Final um2  Delta um2  % of base
===================================  ==========  ========  ===========  =========  =========  =========
`lend_table`                         0           0.0       18,312       2,059.5    +2,059.5   +21.79
`share_table`                        6,781       845.3     7,292        902.6      +57.3      +0.61
`map_engine`                         3,293       340.4     3,572        370.5      +30.2      +0.32
`queue_pick`                         15,114      1,353.9   15,246       1,371.2    +17.2      +0.18
`scheduler`, own logic               514         61.0      602          67.3       +6.3       +0.07
`slot_table`                         6,707       873.6     6,587        879.4      +5.8       +0.06
`pointer_table`                      6,915       890.1     6,899        894.7      +4.6       +0.05
`ws_sequencer`                       12,485      1,734.2   12,496       1,734.5    +0.3       0.00
`dispatch`                           5,751       775.5     5,751        775.5      0.0        0.00
`doorbell`                           1,041       130.1     1,041        130.0      -0.1       0.00
`descriptor_table`                   1,155       106.4     1,154        106.1      -0.3       0.00
`csr`                                460         50.1      440          48.8       -1.4       -0.01
`ready_map`                          17,601      2,190.7   17,603       2,184.5    -6.2       -0.07
APB crossing and slave, resets, top  755         98.9      755          98.9       0.0        0.00
total                                78,572      9,450.4   97,750       11,623.5   +2,173.1   +22.99
===================================  ==========  ========  ===========  =========  =========  =========

The patch does not touch the pointer table, sequencer, dispatch, doorbell,
descriptor table or ready map, which still moved by -6.2 to +4.6 um2. Across
the ablation runs, units whose RTL was the same in each copy moved by up to
19.9 um2 (0.21%), so differences below about 20 um2 are within the noise of
the method. This covers the slot table, whose 48 new stale and idle-through
flops alone take 14.0 um2 against the 5.8 um2 measured.

The flow's own synthesis is flat and optimizes across the unit boundaries.
For the two revisions it gives 70,781 and 86,896 cells, with 8,905.5 and 10,746.4
um2 of standard cells, a difference of 1,840.9 um2 or 20.7% of its own base
revision. The hierarchical figures of this record are about 18% above that
in the whole.

By lending function
-------------------

Percentages are of the base revision's 9,450.4 um2. The two rows below (c)
split it by the flop area of 0.2916 um2 per `DFFHQNx1`.

==============================================  ======  =======  =========  =====
Function                                        Cells   um2      % of base  Flops
==============================================  ======  =======  =========  =====
(a) stale counts of each VF over all slots      3,098   355.9    3.77       0
(b) allowance multipliers, targets, steps       6,322   723.8    7.66       327
(c) borrow and take-back counters               2,497   325.0    3.44       512
(c) of which counter flops                      512     149.3    1.58       512
(c) of which next-state logic                   1,985   175.7    1.86       0
(d) read-back multiplexers                      1,344   132.2    1.40       0
(e) waiting terms over the 1,024 ready bits     1,140   66.0     0.70       0
(f) pool and weight sums, class flags           1,366   149.8    1.58       0
(g) lendable flags of the slots                 595     51.3     0.54       24
sum of (a) to (g), each removed alone           16,362  1,804.0  19.09      863
(a) to (g) removed together                     16,958  1,897.3  20.08      863
left in `lend_table` without (a) to (g)         1,354   162.2    1.72       172
`lend_table` whole                              18,312  2,059.5  21.79      1,035
share table, borrow standing                    511     57.3     0.61       48
map engine, lending terms of the victim choice  279     30.2     0.32       4
queue pick, eligibility terms                   132     17.2     0.18       0
`csr` and `scheduler` glue                      68      4.9      0.05       1
slot table, stale flags                         -120    5.8      0.06       48
units without change                            -4      -1.7     -0.02      0
whole drop                                      19,178  2,173.1  22.99      1,136
==============================================  ======  =======  =========  =====

The allowance arithmetic is the largest part, with the sixteen 6 x 6
multipliers, their 12-bit targets and the comparators that decide each step.
Next come the stale counts, which compare the owner of each slot with each
VF in each cycle, and the counters. The increment costs nothing measurable.
The two copies that keep the counter flops, enables and clear and replace
only the increment came out 3.0 and 11.9 um2 larger than the release, within
the noise. The 175.7 um2 beside the counter flops is the next-state logic of
each bit (0.34 um2 per bit). All 32 counters have their own, although only
the two counters of the decided VF can count in a cycle.

The rows from the share table down are the unit differences of the unit
table, not ablations. They hold the borrow standing in its three forms (48
flops), the running, lendable and borrow groups of the victim choice with the
reserved job entry, the borrow class in the VF choice, the LEND bit with the
address decode and read path of the three lending registers, and the stale
flags.

The ablations interact. Each function's row is the area that its removal
alone frees. Removed together, the seven free 1,897.3 um2, which is 93.3 um2
more than the sum of the rows. That difference is logic that two functions
share and that neither single removal frees, for example the decode of each
slot's owner, which the stale counts and the lendable flags can use in
common. The 162.2 um2 left in `lend_table` hold the waiting, heard, quiet,
slots-in-use, wanting, pool and weight registers (172 flops) with their
next-state logic and the slots-in-use subtractors, and 13.0 um2 of buffers
that carry the stand-ins.

What lending needs
------------------

The registers that the specification names or that its stages of lending
imply take 905 flops.

===================================================  =====
Registers                                            Flops
===================================================  =====
borrow and take-back counts of LEND, 32 x 16 bits    512
allowances                                           96
slots in use                                         96
waiting, heard and quiet flags                       48
lendable flags, stale and idle-through flags         72
borrow and displaced standings of the share table    48
wanting flags, pool and weight                       28
map engine terms and the LEND bit                    5
total                                                905
===================================================  =====

These are 263.9 um2, 2.79% of the base revision. The counters' 512 flops
(149.3 um2, 1.58%) are required by the 16-bit fields of LEND and are the
largest single item. The other 231 flops of release 1.0 (192 target bits, 32
step flags, the weight sample and the step phase) belong to the way the
allowance steps, not to any register field. The terms in the victim loop and
the VF choice outside `lend_table` add 85.9 um2 of logic beyond their flops.
Storage and loop terms together come to about 350 um2 (3.7%), which fits the
plan's 8% (756 um2) and leaves about 400 um2 for the lending arithmetic. The
other 1,825 um2 of `lend_table`, its logic and the 231 flops of the step
scheme, go beyond the plan. Most of it is logic built once for each VF and
evaluated in each cycle: the sixteen multipliers with their comparators, the
sixteen stale counts over the 24 slots and the next-state logic of 32
counters. The allowance moves only one slot every second cycle, and only one
VF counts in a cycle.

Not checked
-----------

The copies are for area only. They are not working designs and were neither
simulated nor placed, and no timing was read from them. The ablation was made
with the hierarchy kept and was not repeated in flat synthesis, where the
whole difference is 1,840.9 um2. The increment of the counters could only be
bounded through two stand-ins, both within the noise of about 20 um2.
