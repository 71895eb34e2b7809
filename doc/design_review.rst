Design review of athabasca
==========================

The plan of the block was reviewed before any design work, from the
requirements and the plan alone. Each case below fails on the plan as it
then stood. The plan was then fixed, and the specification carries every
fix. No requirement was eased. A second review of the plan gave the cases
R2-1 to R2-6, and model checking gave the cases MC-1 to MC-3.

Bench runs are named by their `+test` argument, and flow runs as in the table
of runs. The messages model and the pipeline model are the two Murphi models
described in the specification, section Model checking. The pipe model of the
testbench checks `dsp_save` and `dsp_restore` against the history of each
queue in every run.

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Queue Q is the only ready queue of a VF with free slots. Its ready bit
       clears only at the end of its decision cycle, so the per-VF pick takes
       Q again in the next two cycles and Q is mapped into three slots.
     - A picked queue is masked from the pick until its decision and is
       released if the decision refuses it.
     - pipeline model, `rates`
   * - DR-2
     - high
     - With every slot held and more ready queues than slots, a decision
       needed an unmap beat and a map beat, and pointer updates shared the
       same channel. Demand reached three beats a cycle against one.
     - A map to an occupied slot implies the unmap, with `dsp_save` telling
       whether to save. Updates have a channel of their own with one pending
       update per slot, the latest winning.
     - `rates`
   * - DR-3
     - high
     - A pipe reports slot 3 idle one cycle before an update for its queue
       reaches it, and the slot is unmapped as idle without a save, losing
       the new work. A doorbell that looks up slot 3 in the cycle it is
       remapped sends the old queue's pointer to the new queue.
     - Updates carry the queue, and the pipe drops a mismatch. The pipe
       reports idle only after acting on every update it took, and the block
       ignores a report while an update is pending or taken in that cycle.
       The doorbell looks its slot up after the decision of the same cycle.
     - both models, `races`
   * - DR-4
     - high
     - With the bank chosen by queue bits 9:8, a doorbell burst to one VF and
       the maps of that VF need two accesses a cycle in one pointer bank, so
       `db_ready` halves or a map waits about 34 cycles.
     - The bank is chosen by queue bits 1:0. Doorbell writes are posted in a
       write buffer per bank that maps check by address, a map that hits the
       buffer reads no SRAM, and a doorbell's ready set wins over a map's
       clear.
     - pipeline model, `latency`
   * - DR-5
     - high
     - With a time slice of one tick, slot 3 is chosen as a victim again
       before the restore into it has started. The second save takes state
       that is not its queue's and overwrites that queue's only saved
       context.
     - A slot is switching from its decision until its last restore beat,
       or its last save beat where nothing is restored. It is never a victim
       meanwhile and loads its budget only then. A time slice of 0 is
       refused, and a slot's save follows the last restore into it.
     - messages model, `switch`
   * - DR-6
     - high
     - Shares move from 8 and 24 to 4 and 28 while every slot is busy, or a
       VF at its share has over-budget slots while a slot is free. The victim
       groups ignored shares, so the growing VF never found a victim and the
       VF at its share never rotated.
     - Victims are chosen by the standing of the candidate's VF, with a
       registered flag for owners above their share.
     - `shares`
   * - DR-7
     - high
     - A core reset alone in mid-traffic leaves an AXI write burst half sent,
       read beats owed and a save beat at a pipe. After release the next
       burst completes the old one, stale beats are taken as new, and the
       cleared slot table maps into occupied slots. The registered ready
       outputs still read 1 on the first edge that sees the reset.
     - `core_rst_n` also resets the dispatch, pipe-state and AXI4 neighbours.
       The port registers enter reset before the logic behind them, as in
       R2-6.
     - `reset_core`
   * - DR-8
     - medium
     - The job queue is full, and the VF with the largest deficit offers only
       context-saved queues. It is chosen and refused every cycle, so an idle
       queue of another VF with a free slot waits about 1,600 cycles instead
       of 9.
     - While the job queue is full, context-saved queues are not picked, and
       a VF whose candidate was refused is skipped for one cycle.
     - `latency`
   * - DR-9
     - medium
     - An M8 strap of 1.6 um runs parallel to and over two or three rails of
       the other net, which then get no via stack along their length, and
       their rows lose a supply.
     - Rails are fed from M9. M8 straps over rows are narrow enough to leave
       every rail reachable, wide M8 is used only over the macro columns,
       and the M9 pitch puts both nets over every macro.
     - sign-off grid check of run route-1 (passed); its IR check did not
       run, see the table of runs
   * - DR-10
     - medium
     - The held counts sat in the share table in the south-west, about
       200 um of round trip from the victim loop, which cost about 130 ps of
       its 920 ps at SS.
     - The held counts and the shares that the loop reads sit beside the
       slot table in the central band.
     - placed timing of the victim loop, run trial-1
   * - R2-1
     - high
     - A context-saved queue mapped to a free slot gives the same map beat as
       a queue that has never run. If the pipe starts at once, the restore
       overwrites the running queue about 20 cycles later. If it waits, a new
       queue waits forever.
     - The map beat carries `dsp_restore`, and the pipe starts a restored
       queue only after `pipe_rest_last`.
     - messages model, `switch`, `workload`
   * - R2-2
     - high
     - Slot S runs Q1 over budget and is given to Q2, whose map waits on
       `dsp_ready`. Q1 runs dry and S is reported idle, which marks Q2's
       entry idle. S is later taken as idle without a save, and Q2's state
       and remaining work are lost.
     - The decision clears the idle flag, and reports for the slot are
       ignored from the decision until its map beat is taken, that cycle
       included.
     - both models, `races`
   * - R2-3
     - high
     - Q is preempted, restored, runs dry and is unmapped as idle. Its
       context-saved bit is still set, so its next map restores the state of
       the first preemption.
     - The decision that maps a queue clears its context-saved bit, and only
       an unmap with a save sets it again.
     - both models, `races`
   * - R2-4
     - high
     - VFs 0 to 7 have share 0 and one doorbell each, all in bank 0. They are
       chosen and refused in turn, and their pointer reads keep bank 0 busy,
       so its write buffer never drains and `db_ready` stays low for every
       VF.
     - A VF with no open class of victim is not chosen. A candidate whose
       pointer read misses a full write buffer is deferred one cycle without
       a read. The first RTL applied the first rule only to VFs at or above
       their share. A VF below its share was always eligible, so with every
       slot held within budget such VFs were chosen and refused in turn, with
       a pointer read each time, and a burst of 120 doorbells to their bank
       stalled for 52 cycles. The VF choice now reads open-class bits for
       every VF, registered by the map engine from its slot flags.
     - `latency`, `refused`, reference model
   * - R2-5
     - high
     - Q is mapped to S in cycle t, and a doorbell for Q in the same cycle
       finds it mapped. Its update leaves while the map beat waits on
       `dsp_ready`, the pipe drops it, and Q runs with the old pointer and
       then sits mapped and idle.
     - No update for a slot is sent from its decision until its map beat is
       taken. A slot with an update pending or waiting on the update channel
       is not a victim, and an update for the old queue that arrives in the
       decision cycle is discarded.
     - both models, `races`
   * - R2-6
     - high
     - `db_ready` fell asynchronously at the start of a core reset into a host
       interface that keeps running, so the host's registers could disagree
       on whether the doorbell was taken, or go metastable.
     - Both edges of `core_rst_n` are synchronized. The port registers
       enter reset one cycle before the logic, and both leave together.
     - `reset_core`
   * - MC-1
     - high
     - With `dsp_upd_ready` low, an update for queue Q waits in the update
       port register. Q's slot is given to another queue and then back to
       Q with a newer pointer. When the old update is taken, the pipe's
       pointer for Q goes backwards and Q's newest work never runs.
     - A slot with an update arriving, pending or waiting in the update port
       register is not a victim.
     - messages model, `races`
   * - MC-2
     - medium
     - In the decision cycle the update arbiter loads the victim's pending
       update into the update port register while the decision discards
       it, so an update for the old queue leaves while the map waits.
     - The same victim rule as MC-1. A slot whose update the arbiter could
       load is never the victim.
     - pipeline model, `races`
   * - MC-3
     - medium
     - Doorbells to idle queues of 16 VFs, all in one pointer bank, on
       consecutive cycles: each map reads the bank that its doorbell just
       wrote, the two-entry write buffer fills, every second decision is
       deferred and the latency reaches 11 cycles.
     - A map that hits the write buffer takes its pointer from it and reads
       no SRAM, and the buffer holds four entries drained oldest first.
     - reference model, `latency`

Results of the covering runs
----------------------------

Every covering run of DR-1 to DR-10 has run on the frozen RTL (commit
30f945f) or, for the layout cases, on run route-4. The bench runs are those
of the sign-off command on route-4, in which all 15 bench items passed with
100% line and 99.7% branch coverage. The Murphi models ran with `make model`
(messages model: 4,176,305 states in 81 s; pipeline model: 2,920,760 states
in 198 s; no property failed).

=====  =========================================  ====================================================
ID     Covering run                               Result
=====  =========================================  ====================================================
DR-1   pipeline model, `rates`                    pass; one decision per cycle in `rates`
DR-2   `rates`                                    pass
DR-3   both models, `races`                       pass
DR-4   pipeline model, `latency`                  pass; doorbell to dispatch in 6 cycles (bound 9)
DR-5   messages model, `switch`                   pass; 261 cycles a save and restore pair (bound 320)
DR-6   `shares`                                   pass
DR-7   `reset_core`                               pass
DR-8   `latency`                                  pass
DR-9   sign-off grid and ir checks, route-4       grid passes; ir 3.33% VDD at SRAM pins (open), 2.19% VSS
DR-10  routed timing of the victim loop, route-4  setup passes at SS, +12.1 ps worst in func
=====  =========================================  ====================================================

Share lending
-------------

The lending rule of the final revision was reviewed in the same way, from the
requirements, the plan and the specification of the rule. A first review gave
the cases L-2 and L-3, and a second review of the revised rule the cases LR-1
to LR-9. The area redesign of the lending logic, which serves one VF per cycle and
divides for the allowance, was reviewed the same way by a fresh reviewer from
the requirements, the plan and the revised section, and gave the cases R3-1
to R3-9. The specification, section Share lending, carries every fix. Model
tests are those of `make model-reference`, named without their class. The
bench runs of the final revision are named `lend_*`, and every one of them
passes on the redesigned RTL in the final revision's function run (`signoff
run signoff/athabasca_final.toml --only lock,design,bench,coverage,mutants`).
On the first form of the redesign the run of `lend_off` followed by
`lend_workload` failed: after the bench raised TICK from 32 to 4095 cycles, a
slot that had gone stale under the short tick was lent 376 cycles after its
idle report, less than a tick of the new period. A TICK write now clears
every stale flag (specification, section Classes, pool and weight;
`test_tick_write_starts_the_idleness_over`).

.. list-table::
   :header-rows: 1
   :widths: 7 8 40 35 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L-2
     - high
     - The allowance counter stepped on a comparison that could still ask for
       a step after the counter had reached a bound. It overshot its target
       and wrapped from 0 to 63.
     - The counter rises only when a x W < P x s and falls only when
       a x W >= P x s + W, and it stops at 0 and at `SLOTS`. Every width of
       the lend terms is derived from its range. Release 1.1 replaced the
       step by the division of the allowance pipeline, which writes the
       rounded-up target at once, and the widths were derived again for it.
     - `test_allowance_stops_at_the_slot_count`,
       `test_allowance_settles_on_the_rounded_up_target`, `lend_weighted`
      
   * - L-3
     - medium
     - Borrowers took slots from each other, and lenders toggled between
       lending and taking back, so slots moved back and forth with a save on
       most moves.
     - A borrower never takes a running slot, and takes an idle slot of
       another VF only after it has been idle through a whole tick. A VF
       lends only after a whole tick without a waiting queue.
     - `test_queue_rung_within_a_tick_is_not_taken_back`, `lend_toggle`
      
   * - LR-1
     - high
     - Three VFs of share 8 fill their shares. The queues of VF 0 run dry and
       its 8 slots stay idle, so VF 0 is not below its share and lends
       nothing. VFs 1 and 2 have queues waiting and no slot to take.
     - The slots in use of a VF exclude its stale idle slots, and the pool
       counts the rest of the share. Borrowers take lendable idle slots.
     - `test_idle_share_is_lent_by_share`, `lend_weighted`
   * - LR-2
     - high
     - A VF at exactly its share with a positive allowance may borrow, so its
       own over-budget slots were in none of its groups. With no other slot
       open its waiting queues waited for another VF's time slice.
     - The last group of a VF that may borrow also holds its own over-budget
       slots, and its own class makes it eligible.
     - `test_borrower_at_its_share_rotates_its_own_slots`
   * - LR-3
     - medium
     - A single comparison against P x s cannot hold the allowance at a
       rounded-up target, and a step taken from a product of an older
       allowance overshoots and cycles.
     - Both comparisons are stated. The direction is formed in the odd cycle
       from the allowance that stands until the step in the next even cycle,
       so no step uses an older allowance. Release 1.1 replaced the step and
       both comparisons by the division of the allowance pipeline, which
       sets the allowance to ceil(P x min(s, W) / W) in one write.
     - `test_allowance_settles_on_the_rounded_up_target`
   * - LR-4
     - medium
     - A borrower at its share took the idle slot of a VF at its share whose
       queue was waiting. That VF fell below its share and took a running
       slot back with a save.
     - An idle slot is lendable only when it is stale and its owner has no
       waiting queue.
     - no run isolates the owner's waiting queue yet
   * - LR-5
     - medium
     - Two lenders take back from one owner in consecutive decisions. The
       owner's held count falls a cycle late, so the second decision either
       took a second slot from an owner then at its share, or was refused
       and missed the latency bound.
     - The owner's slots stay out of the next decision only when the loss
       has brought it down to its share. A registered per-VF flag gives
       that standing.
     - `lend_reclaim`. The model counts exactly and does not
       show the case.
   * - LR-6
     - medium
     - A lender rung every 200 cycles lost its idle slot each time and took
       a running slot back with a save, which filled the job queue, and its
       take-backs then waited for job entries.
     - The stale rule of L-3, and with LEND at 1 the last job entry is kept
       for VFs below their share.
     - `test_take_backs_do_not_wait_for_the_rotation_of_borrowers`,
       `lend_reclaim`
   * - LR-7
     - low
     - A VF below its share with its restores blocked still took part of the
       pool through the weight. Slots outside every share were never lent.
     - Wanting needs h >= s, and the pool starts with `SLOTS` less the sum
       of the shares. A VF at its share whose restores wait for the job
       queue still counts, because that wait is short.
     - `test_slots_outside_every_share_are_lent`
   * - LR-8
     - low
     - The 8-bit take-back count saturated within tens of microseconds under
       load.
     - Both counts have 16 bits in LEND, and the allowance moved to
       LEND_STATE. The count keeps its definition, every map with a save by
       a VF below its share, because the block does not tell a lent slot
       from one left above a lowered share.
     - `test_counts_stop_and_clear`, `lend_counters`
   * - LR-9
     - low
     - The register document said that a lowered share takes nothing away
       at once. With LEND at 1 a VF below its share takes running slots.
     - The outcome is given for both settings of CONTROL bit 1.
     - `lend_toggle`

   * - R3-1
     - medium
     - A quiet VF of share 4 holds 2 running and 2 stale slots, so it lends 2
       while it holds its share. A doorbell for one of its context-saved
       queues comes while one job entry is free and borrowers on short slices
       keep the others full. The last entry is kept for VFs below their
       share, so the VF waits for the sequencer to retire a job instead of
       9 cycles, while a lender whose stale slots were lent is served at
       once.
     - No RTL change, because release 1.0 behaves the same and the take-back
       bound is given for a VF below its share. The specification states
       the case and its bound, eligibility once a job has retired and two
       entries are free, and no longer says that a lender with a doorbell is
       below its share.
     - specification only
   * - R3-2
     - medium
     - The section listed no clear of the division stages. The turn of a
       wanting VF just before a clear of CONTROL bit 1 then seemed to write
       its allowance after the clear, where no later turn replaces it, so the
       VF could go on borrowing. After a core reset the stage registers,
       which have no reset, seemed able to write an unknown allowance.
     - No fault in the RTL, the section now states it. Both division stages
       carry a valid bit that a core reset and the enable at 0 clear, a stage
       without it gives 0, and the allowances are cleared while the enable
       is 0 and written only while it is 1. The may-borrow standing is 0 from
       the third cycle with the enable at 0 (f + 2).
     - specification only. `lend_toggle` reads every LEND_STATE[v] as 0 after
       a clear under traffic, which shows a late write only when one of the
       two turns before the clear is a wanting VF's.
   * - R3-3
     - low
     - The section did not say whether the set or the clear of the quiet flag
       wins at a tick. If the set won, a VF with every slot stale and a queue
       waiting in the tick cycle was a lender and wanting at once, the only
       way to the dividend of 48 x 48 + 47 in the range table. For W = 0 the
       dividend is -1, outside the stated range.
     - No RTL change. The clear wins in the RTL, so no VF is a lender and
       wanting in one turn and P + W <= `SLOTS`. The section states this, the
       dividend range of 0 to 599 (4,095, from -1, for W = 0, whose quotient
       is not used) and an allowance of at most `SLOTS` - 1. The dividend
       register keeps its 12 bits.
     - specification only
   * - R3-4
     - low
     - Pool 8, and VF 1 (share 2) was wanting alone, so W = 2. VF 4 (share
       16) becomes wanting after its turn. In the next sweep both get 8, a
       sum of 16 where the section allowed 9, and VF 1 can borrow on it until
       its next turn.
     - The bound of one slot above the pool per wanting VF but one is stated
       for a pool, weight, shares and classes of one sweep with no change of
       input. The general bound, each allowance at most the pool that it was
       divided from, is stated too.
     - `test_allowance_stops_at_the_slot_count` for the bound of one
       allowance. The sum is specification only.
   * - R3-5
     - low
     - With one job entry free, a VF at s + a whose waiting queue is not
       context-saved and whose only open slots are its own over-budget ones
       seemed eligible. It would be chosen, refused for want of an entry for
       the save, and chosen again every second cycle until a job retired.
     - No fault in the RTL, the section now states it. While one entry is
       free, over-budget slots leave the groups and the own and borrow
       classes of every VF at or above its share, so such a VF has no open
       class and is not chosen. The sentence on refused candidates now allows
       the single refusal that a class seen one cycle late can cost.
     - specification only
   * - R3-6
     - low
     - Borrowing on a fallen allowance was limited to the decisions up to
       m + 50, where m is the first cycle after which no input of the lend
       table changes. Every borrow changes the borrower's held count and
       moves m on, so the sentence limited nothing.
     - The limit is stated from the pipeline. Every decision from cycle
       x + 51 on uses held counts and stale flags of cycle x or later only,
       and every decision from x + 50 on uses shares and flags of cycle x or
       later only, whatever changes meanwhile. m is kept for the register fields.
     - `test_settle_bound` (the standing follows one change within 51
       cycles, 50 for a flag). Every `lend_*` run checks each borrow, while
       the shares stand, against the highest target of the last 160 cycles.
   * - R3-7
     - low
     - LEND named both CONTROL bit 1 and the counter register LEND[v], so a
       write meant to clear the counters could be read as a write to the
       enable.
     - The section calls CONTROL bit 1 the lend enable and uses the name
       LEND only in LEND[v], the counter register. The register names of the
       interface stay.
     - specification only
   * - R3-8
     - low
     - The class rule made a VF quiet after a whole tick with no queue
       waiting, while the rule for a set made VFs quiet from the first tick
       after the write, which can come one cycle later.
     - One rule, that of the RTL. Quiet intervals count only cycles with the
       enable at 1, so the first one after a set starts in cycle e, and the
       first tick from e on can make a VF quiet after less than a tick. Later
       intervals are whole ticks.
     - specification only
   * - R3-9
     - low
     - The changes of the enable were not given by cycle. Stopping "from the
       cycle after" conflicted with two more lending decisions. It was open
       whether take-backs of running slots, the reserved entry and counting
       applied to those decisions, and whether a set acts from the decision
       in cycle e or e + 1.
     - Every rule is stated by the cycle of the decision, as the RTL has it.
       Decisions from cycle e to f - 1 follow the lending rules and are
       counted. Those in cycles f and f + 1 can still borrow on the old
       standing, without take-backs of running slots, the reserved entry or
       counting, and from f + 2 the base rules apply.
     - specification only. `lend_toggle` sets and clears the enable under
       traffic, but its counter checks accept either outcome for the
       decisions next to each change.

With LEND at 0 the final revision equals the base revision from a core reset
on (`test_lend_off_matches_the_base`). The final revision's bench, in
`signoff run signoff/athabasca_final.toml --only lock,design,bench`, passes
16 of 16 items on the redesigned RTL (doorbell to dispatch in 6 cycles, 267
cycles a save and restore pair).
