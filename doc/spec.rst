Athabasca-HWS specification
===========================

Athabasca-HWS is the hardware scheduler of a virtualized data-center GPU. It
holds the queue tables of sixteen virtual functions (VFs), takes doorbells
from the host, decides once per cycle which queue runs in which hardware slot
of the compute pipes, and moves a slot's pipe state between the pipes and
memory when the slot changes owner. There is one instance per GPU die. The
block `athabasca` is flat, runs at 900 MHz in ASAP7, and contains ten SRAM
macros. Its standard-cell count is given in Slot count and cell count.

The pins, channel rules and registers are given in *Ports and registers of
athabasca*. This document gives the behaviour behind them.

Units and data flow
-------------------

======================  ======================================================  ==============================
Unit                    Function                                                Storage
======================  ======================================================  ==============================
doorbell                takes one doorbell per cycle, writes the queue's        four 256x32 pointer banks
                        pointer word, marks the queue ready
ready map               ready, context-saved and mapped bit of every queue      flops, 3 x 1,024 bits
queue pick              per VF a round-robin pick among its ready queues,       flops
                        then the VF furthest below its share
share table             per VF the share, time slice and slots held             flops
slot table              per slot the queue, VF, save index, budget and flags    flops
map engine              one decision per cycle, choosing the victim slot and    flops
                        writing back the slot table and held counts
descriptor table        1,024 descriptors of 64 bits, read for every map        four 256x64 descriptor banks
dispatch                map and update channels to the pipes, idle reports      port registers, one pending
                        back                                                    update per slot
world-switch sequencer  saves and restores 1 KB of pipe state per slot          two 256x64 staging banks
                        between the pipe-state ports and AXI4
APB slave               register and table access on apb_pclk                   flops
======================  ======================================================  ==============================

A queue number has ten bits. Bits 9:6 are the VF and bits 5:0 the queue within
the VF. Bits 1:0 select the pointer and descriptor bank and bits 9:2 the word
in it, so the queues of one VF are spread over all four banks.

The number of slots is the parameter `SLOTS`, planned at 32 and accepted from
24 to 48. It is set to 24, the value that brings the instance count nearest
the planned 48,000 (see Slot count and cell count). The decision rate stays
at one per cycle for every value.

A doorbell enters on the west edge, sets a bit in the ready map in the middle
of the die, and leaves as a map command on the east edge. The pointer banks
stand on the west beside the doorbell pins, the descriptor banks on the east
beside the dispatch pins, and the ready map, queue pick, map engine and slot
table fill the band between them. The world-switch sequencer sits in the north
under the AXI4 pins.

Scheduling
----------

Doorbells
~~~~~~~~~

A doorbell writes its 32-bit pointer into the queue's pointer word and sets
the queue's ready bit. The ready bit is cleared only by the decision that maps
the queue, and a doorbell's set wins over that clear in the same cycle, so no
doorbell is lost. If the queue holds a slot, the slot's pending-update
register also takes the queue and pointer, a newer doorbell replacing an older
one still pending, and the slot's idle flag is cleared. The ready bit stays
set while the queue holds its slot, so a queue rung while mapped is mapped
again after it is unmapped, even when the pipe has already done the work.

Pointer writes are posted in a four-entry write buffer per bank, and doorbells
to one word merge there, the latest winning. A map whose word is in the buffer
takes its pointer from there and makes no SRAM read. Otherwise the map reads
the SRAM with priority over every other access to the bank. The buffer writes
its oldest entry into the SRAM in every cycle in which the bank is free. A
burst of doorbells to one bank therefore keeps one doorbell and one map per
cycle, because each map finds its word in the buffer and leaves the bank to
the buffer.

Pipeline
~~~~~~~~

A doorbell taken at the port in cycle t moves through these stages.

=======  ===================================================================
Cycle    Stage
=======  ===================================================================
t        doorbell taken into the doorbell port
t + 1    ready bit set, pointer posted, slot lookup
t + 2    per-VF round-robin pick into the per-VF pick register
t + 3    VF choice into the candidate register
t + 4    decision, with the pointer and descriptor reads started from the
         candidate register
t + 5    SRAM outputs through the bank multiplexers into the map register,
         which is the port register
t + 6    `dsp_valid` high at the port
=======  ===================================================================

A doorbell that waits in the two-entry doorbell port for a full write
buffer, or behind one that does, reaches the stage of t + 1 later.

The slot lookup in cycle t + 1 sees the slot table as it stands after the
decision of the same cycle. A pointer posted in cycle t + 1 is seen by reads
from cycle t + 2.

Queue pick
~~~~~~~~~~

Each VF picks round-robin among its queues that are ready, not mapped and not
already in the candidate register. While the sequencer's job queue is full, a
queue whose context-saved bit is set is not picked either. A picked queue is
masked from the pick from the cycle it is picked until its decision, and
released in the cycle after a decision that refuses it, so one queue is never
in the pipeline twice.

The VF choice takes, among the eligible VFs, the one with the largest deficit
(share less slots held) and breaks ties round-robin. A VF is eligible when it
has a picked queue, was not refused in the previous cycle, and has an open
class of victim, which is a group of Victim choice that holds a slot for it:

* below its share, a free slot, an idle slot, or an over-budget slot whose
  owner is above its share,
* at or above its share, an idle or over-budget slot of its own.

As in the victim choice, a slot that is switching or has a pointer update
that can still reach the pipe does not count, and over-budget slots do not
count while the job queue is full. A VF with a share of 0 and no slots is
therefore never chosen. The open classes are registered by the map engine
from the slot flags of the previous cycle, which keeps the VF choice off the
victim loop. A class that a decision closes can therefore still be seen open
by the next VF choice and cost one refused candidate, and a class that opens
is seen one cycle later. The shares and held counts that the pick reads are
up to three cycles old.

Victim choice
~~~~~~~~~~~~~

The map engine takes the candidate and chooses a victim in one cycle, across
all slots, by the standing of the candidate's VF in that cycle. A slot that is
switching is never a victim, and neither is a slot with a pointer update that
can still reach the pipe, arriving, pending or waiting in the update
channel. The decision waits until the pipe has taken the update. This
keeps an old update from reaching the pipe after its queue has left the slot
or come back to it with a newer pointer.

========================  ===================================================
Candidate's VF            Victim, in order of preference
========================  ===================================================
below its share           a free slot, an idle slot, an over-budget slot
                          whose owner is above its share
at or above its share     one of its own idle slots, one of its own
                          over-budget slots
========================  ===================================================

The groups are searched round-robin with one pointer, starting after the last
victim. The flags that the choice reads (free, idle, over budget, owner above
share, switching) are kept in registers, and the victim is a one-hot vector
that drives the slot-table write enables directly. This loop reaches every
slot entry and returns within the cycle, because each decision depends on the
one before.

Over-budget slots need a save, so they are left out of the groups while the
job queue is full. The decision is refused when there is no victim, when the
map channel's port register has no room, when a restore is needed and the job
queue is full, or when the scheduler is disabled (CONTROL bit 0 low). While
the scheduler is disabled no VF is eligible either, so no new candidate is
chosen. A refused candidate's VF is skipped for one cycle, so a blocked VF
does not hold back the others. The decision is deferred instead when the
candidate's pointer read misses a full write buffer, or when a doorbell for
the candidate's queue still waits in the doorbell port. The candidate
stays in the candidate register for one cycle without a read, so that the
buffer drains and the waiting doorbell is written first.

A decision that maps queue Q into slot S has these results. The slot table
is written in the decision cycle. The queue maps and the held count of the
previous owner follow one cycle later, to keep their decoders out of the
loop. Q stays masked from the pick throughout, so the delay is not seen.

* S takes Q, its VF, valid, switching, and idle cleared. The save index
  follows one cycle later from the descriptor read.
* The held count of Q's VF rises unless S was already its own, and the held
  count of S's previous owner falls.
* Q is marked mapped and its ready bit is cleared. Its context-saved bit is
  cleared, and the old value becomes `dsp_restore` and the restore flag of the
  switch job.
* The group in which S was found decides the save. If S was found in an
  over-budget group or among running slots, its previous queue is saved
  (`dsp_save` high), even when S is also idle, and the queue gets its
  context-saved and ready bits set. If S was found in an idle group, nothing
  is saved. The previous queue is marked unmapped.
* An update for S's previous queue that arrives in the decision cycle is
  discarded, and updates for S are held back until the map beat has been
  taken. The doorbell behind a discarded update has set its queue's ready bit,
  so that queue is mapped again with the new pointer.

Budgets
~~~~~~~

A slot's budget is its VF's time slice as it stands when the slot stops
switching, so every queue starts with a full slice. It counts down once per
scheduler tick while the slot holds a queue and is not switching, and the slot
is over budget when it reaches 0. A slot is free only until its first map
after a core reset. From then on it always holds a queue, which may be idle,
because a queue leaves a slot only when another queue is mapped into it. A
slot is switching from its decision until its map beat has been taken, its
save (if any) has been taken from the pipe, and its restore (if any) has been
taken by the pipe. The switching flag clears two cycles after the handshake of
the map beat or of the last restore beat at the pins. For a save, it clears
two cycles after the last save beat enters the save FIFO, which is the cycle
after its handshake unless that FIFO is full.

Dispatch
~~~~~~~~

Every decision is one beat on the map channel. The channel holds three beats,
the port register and two more, because a decision reserves its room one cycle
before its beat arrives and cannot see that cycle's `dsp_ready`. The update
channel holds two updates, the port register and one more. Map beats leave in
decision order. An update is sent for a slot with a pending update once the
slot's map beat has been taken, and it never overtakes a map beat to its slot.
The pipe drops an update whose queue it does not hold.

An idle report sets the slot's idle flag unless the slot holds no queue, an
update for the slot is pending, in the update channel or taken in the cycle of
the report, or the slot is between its decision and the acceptance of its map
beat, including the cycle of acceptance. The outcomes at the ports are listed
in *Ports and registers of athabasca*, section Requests that meet.

Doorbell-to-dispatch latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency is counted in `core_clk` cycles from the rising edge at which a
doorbell is taken to the rising edge at which `dsp_valid` is first seen high
with the map of its queue. It is at most 9 cycles when, at the doorbell:

* the queue is idle (not ready, not mapped and not in the pipeline),
* its VF is below its share and has the largest deficit, without a tie, among
  the VFs with ready queues,
* a slot is free and no earlier candidate takes it,
* the map channel is not back-pressured (`dsp_ready` high), and the scheduler
  is enabled.

An idle queue never needs a restore, and a free slot never needs a save, so
the job queue plays no part. The planned latency is 6 cycles, as in the
pipeline table, and it holds for a burst of doorbells to idle queues of one
bank on consecutive cycles. A decision deferred for a full write buffer or a
waiting doorbell adds one cycle, which the bound covers.

World switch
------------

A decision that needs a save or a restore passes a job to the sequencer one
cycle later. The job carries the slot, the save flag with the previous
queue's save index, and the restore flag with the new queue's save index. The
job queue holds four jobs, and the scheduler keeps a credit for each free
entry. Jobs retire in order. A job retires, and returns its credit, once the
write response of its save has arrived and the pipe has taken the last beat
of its restore.

A save takes the 64 beats of the previous queue from the pipe into the staging
buffer and writes them to memory as one AXI4 burst. Its write address enters
the two-entry address port with the first save beat. A restore reads the new
queue's context from memory into the staging buffer and sends it to the pipe.
The save address of a queue is the save-area base plus its save index times
1 KB. The read burst of a restore is issued as soon as a restore context is
free, and only the release to the pipe waits for the map beat and the save of
the slot. Both directions cut through the buffer. A beat is read out as soon
as it has been written.

The two staging banks are used side by side as one single-port buffer of
256 words of 128 bits. Save contexts take words 0 to 127 and restore contexts
words 128 to 255, and the two contexts of each side are used alternately in
job order. Each of the four streams (save from the pipe, save to memory,
restore from memory, restore to the pipe) has a FIFO in front of the buffer.
The two that write the buffer hold 2 beats. The two that read it hold 4
beats, because a read takes four cycles from grant to FIFO. The arbiter
serves the stream with the fewest entries left before it stalls, and breaks
ties round-robin. The buffer's inputs come straight from registers.

These orders are kept:

* save beats are taken in job order,
* restore data for a slot is sent only after all 64 save beats of that slot
  have been taken and its map beat has been taken,
* a slot's save follows the last restore into it,
* a restore's read burst starts only after the write response of every
  earlier save to the same save index,
* a queue is held by at most one slot at any time.

Switch rate
~~~~~~~~~~~

The sequencer sustains one save and one restore every 320 cycles while memory
answers in 20 cycles (first read beat 20 cycles after the read address is
taken, write response 20 cycles after the last write beat). A pair moves two
contexts of 64 beats, and each is written into the buffer and read out once,
which makes 256 accesses to its single port. At one pair per 320 cycles the
port is busy 80% of the time, and the port alone would allow one pair per 256
cycles. Because each direction has two contexts, one fills while the other
drains, and the 20-cycle answer of memory is hidden. Each AXI4 data channel
carries 64 beats per 320 cycles.

The testbench measures the mean interval per pair over a steady window as
`switch_interval_cycles` and the worst latency under the condition above as
`dispatch_latency_cycles`.

Special cases
-------------

Resets
~~~~~~

Each clock domain has its own active-low reset pin. Both edges of the pin pass
a two-flop synchronizer in the domain's clock. Its output first resets the
port registers, so every valid and ready output of the domain is low from the
next edge. The internal logic is reset one cycle later, and both leave reset
in the same cycle. No port therefore takes a transfer while the logic behind
it is in reset. Registers behind the synchronizer use a synchronous reset,
because the kit has no scan flop with an asynchronous one, and datapath
registers have no reset. In `test_mode` the synchronizer is bypassed from the
pin. The cycle counts at the pins are given in *Ports and registers of
athabasca*, section Reset at the ports.

A core reset alone (`core_rst_n`) has these effects.

* The dispatch, pipe-state and AXI4 neighbours are reset by the same pin, as
  AXI requires of ARESETn, so no burst, beat or slot survives the reset.
* The host's doorbell interface is not reset. It sees `db_ready` fall from a
  `core_clk` register, so its own registers are never caught by an
  asynchronous edge.
* The ready, context-saved and mapped maps, the slot table, the share table,
  pending updates, switch jobs and staged contexts, and every register are
  cleared to their reset values. The scheduler comes out of reset disabled.
* The SRAM contents survive, so descriptors and write pointers keep their
  values. Queues must be rung again to run, and each starts from its
  descriptor, because no context is marked saved. A doorbell taken in the last
  cycles before the reset may or may not have written its pointer.
* APB accesses are refused with an error during the reset and for 32 cycles
  after it. An access that was crossing into the core when the reset started
  is either performed whole or dropped, and one raised before or during the
  reset is never performed after it.

An APB reset alone (`apb_presetn`) resets only the APB slave and its half of
the crossing. The core keeps scheduling with its current tables and
registers. The crossing is a level request and acknowledge with address, data
and direction held stable, so a request that the core has already seen is
completed whole there and one that it has not seen is dropped. An access is
never half applied. After either reset the core side of the crossing waits
for the request to be low before it takes a new one, because the
synchronizers can show a stale level for two cycles.

Blocked and refused candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the job queue is full, context-saved queues are not picked and a
decision that needs a save or restore is refused. Decisions that need neither
go on at one per cycle, so an idle queue of another VF with a free slot is
still mapped within the bound. A VF whose candidate is refused is skipped for
one cycle. A VF with no open class of victim is not chosen at all, so refused
candidates cannot keep a pointer bank busy with reads.

The held count of a victim's previous owner falls one cycle after the
decision. The decision right after it therefore does not offer that owner's
over-budget slots to a VF below its share. This can cost one refusal and
never lets a VF exceed its share.

Share changes
~~~~~~~~~~~~~

The sum of the shares never exceeds `SLOTS`, because the APB slave refuses a
share write that would exceed it. The standing of a VF is rechecked in every
decision cycle. A share write reaches the standing one cycle after it is
performed, to keep the table port out of the comparisons. A raised share then
lets the VF take free and idle slots, and over-budget slots of VFs above
their share. A lowered share takes effect as the VF's slots go idle or over
budget and are taken by VFs below their share, and until then the VF holds
more than its share.

Memory errors
~~~~~~~~~~~~~

A write or read response other than OKAY sets the sticky AXI error bit in
STATUS. The switch is otherwise completed as if the response had been OKAY.

Share lending (final revision)
------------------------------

The final revision adds work-conserving share lending. A VF that has no queue
waiting lends the part of its share that it does not use to the VFs that have
work waiting, in proportion to their shares, and takes it back as soon as a
queue of its own waits again. Lending is switched on by CONTROL bit 1, called
the lend enable here, which resets to 0. The name LEND[v] is kept for the
counter register of Counters. The final revision has the pins of the base
revision and differs from it only in the rules of this section and in the
registers LEND_STATE[v], LEND[v] and LEND_POOL. From a core reset with the
lend enable kept at 0 it behaves exactly as the base revision at every port,
cycle for cycle, apart from accesses to those registers, which the base
revision refuses.

Classes, pool and weight
~~~~~~~~~~~~~~~~~~~~~~~~

A queue is waiting when its ready bit is set and it holds no slot. A queue in
the candidate register counts as waiting until its decision, and so does a
refused candidate in the cycle after its decision. A slot is stale when it
has been idle, and not switching, through a whole scheduler tick, and it
stops being stale when it stops being idle. A write to TICK clears every stale
flag, so that a slot is lent only after a whole tick at the new period. A
stale slot is lendable while
its owner has no waiting queue. The slots in use of a VF are the slots it
holds less its stale slots.

Each VF has a waiting flag and a quiet flag, registered in every cycle. The
waiting flag is set in the cycle after one in which a queue of the VF waits.
The quiet flag is set in the cycle after a scheduler tick when no queue of the
VF has waited in any cycle after the previous tick, up to and including this
one, and it is cleared in the cycle after one in which a queue of the VF
waits. A queue that waits in the tick cycle itself keeps the VF from becoming
quiet, because the clear wins over the set, and the two flags of a VF are
never set together. Cycles in which the lend enable is 0 do not count, so the
first interval after the enable is set can be shorter than a tick (section
Changes and resets).

With the lend enable at 1, each VF v with share s, held count h and u slots
in use is classed as follows.

=========  ===============================================  ====================
Class      Condition                                        Contribution
=========  ===============================================  ====================
lender     quiet flag set and u < s                         s - u to the pool P
wanting    s > 0, h >= s and waiting flag set               s to the weight W
=========  ===============================================  ====================

No VF is a lender and wanting at once, because its quiet and waiting flags
are never set together. The pool also holds the slots outside every share,
`SLOTS` less the sum of the shares. A VF below its share with a queue waiting
is not wanting. It takes its share first, by the rules of Taking back a
share. A VF with a share of 0 is never a lender and never wanting.

Each VF has a lend allowance a, the number of slots above its share that it
may hold. A wanting VF gets ceil(P x min(s, W) / W), and any other VF gets 0,
as does every VF while W is 0. When the pool and weight come from the same
shares and classes as s, min(s, W) is s and the allowance is ceil(P x s / W).
The weight can lack the VF's own share, when the VF has become wanting or its
share has been raised since the weight was summed, and the cut to W then
keeps the allowance within the pool. When the pool, the weight, the shares
and the classes all come from one sweep with no change of input, the sum of
the allowances can exceed the pool by at most one slot for each wanting VF
but one, through the rounding up. Otherwise only the bound of each allowance
holds. An allowance is at most the pool that it was divided from, so n
allowances above 0 sum to at most n times the larger of the two pools in use.
For example, with a pool of 8 and VF 1 (share 2) wanting alone, a VF of
share 16 that becomes wanting after its turn is cut to W = 2, and both get 8.

Turns and sweeps
~~~~~~~~~~~~~~~~

The lend table serves one VF per cycle. A turn counter steps from VF 0 to
VF 15 and on to VF 0 again in every cycle while the lend enable is 1. It is 0
while the enable is 0 and after a core reset, so the first cycle with the
enable at 1, cycle e of Changes and resets, is the turn of VF 0. The sixteen
turns from VF 0 to VF 15 make a sweep.

In the turn of VF v the table forms its slots in use u, its lender flag and
its wanting flag by the rules of Classes, pool and weight. The held count and
the number of stale slots owned by v are taken in the cycle before the turn,
and the share and the waiting and quiet flags in the turn itself. The three
values are registered at the end of the turn, and the other VFs keep theirs,
so the slots in use and the class flags in LEND_STATE[v] change only in the
cycle after a turn of v.

Each turn also adds two terms to the sums of the sweep. The claim is u for a
lender and s for any other VF, and the weight term is s for a wanting VF and
0 for any other. At the end of the turn of VF 15, the pool P (`SLOTS` less
the sum of the claims) and the weight W (the sum of the weight terms) are
registered, LEND_POOL shows them from the next cycle, and both sums start
again from 0. The allowances of a sweep are therefore computed from the pool
and weight of the sweep before it. Each addition stops at `SLOTS`, because a
share written during a sweep can be counted at its old value for one VF and
at its new value for another. A sum that would pass `SLOTS` in this way
gives a pool of 0 or a weight of `SLOTS`, and the next sweep without a share
write corrects it.

Since no VF is a lender and wanting in one turn, the weight term of a turn is
at most its claim. Both terms of a turn use the same share and both sums stop
at `SLOTS`, so the weight sum never exceeds the claim sum, share writes
included, and the pool and weight of a sweep add up to at most `SLOTS`.

The allowance of v is computed in its turn from the pool and weight as
registered in that cycle, the share of v and the wanting flag formed in the
turn. A restoring division of P x min(s, W) + W - 1 by W gives the allowance
in a pipeline of three stages, and the allowance takes the quotient at once,
whatever it held before. The two stages after the turn carry a valid bit
each, set when v was wanting in its turn and W was above 0, and a stage
without its valid bit gives a quotient of 0. The valid bits are cleared by a
core reset and in every cycle in which the lend enable is 0. The allowances
are cleared in those cycles too, the clear winning over a write, and are
written only while the enable is 1. No allowance is therefore written after
a clear, and none is unknown after a core reset, although the dividend and
divisor registers have no reset.

=================  ==============================================================
Cycle              Stage
=================  ==============================================================
every cycle        waiting, quiet and lendable flags, from the ready and mapped
                   bits, the candidate register, the scheduler tick and the
                   stale flags of this cycle
t - 1              held count and number of stale slots of v, registered for
                   its turn
t (turn of v)      slots in use, lender and wanting flags of v, its claim and
                   weight term added to the sums, P x min(s, W) + W - 1 and W
                   registered for the division, with the valid bit
t + 1              quotient bits 5 to 3
t + 2              quotient bits 2 to 0, written to allowance[v], or 0 without
                   a valid bit (a VF that is not wanting, a weight of 0)
t + 3              new allowance in LEND_STATE[v], standing registered from it
t + 4              decisions use the new allowance
=================  ==============================================================

The fields stay within their widths, because the share table keeps the sum of
the shares within `SLOTS` (at most 48), the sums of a sweep stop at `SLOTS`,
and P + W is at most `SLOTS`.

======================  =================  =====  ================================================
Quantity                Range              Bits   Reason
======================  =================  =====  ================================================
turn                    0 to 15            4      one VF per cycle
slots in use            0 to `SLOTS`       6      stale slots of v are held by v
claim and weight sums   0 to `SLOTS`       6      each addition is formed at 7 bits (at most 96)
                                                  and stops at `SLOTS`
pool, weight            0 to `SLOTS`       6      from the sums
P x min(s, W) + W - 1   0 to 599, and      12     at most W x (P + 1) - 1 <= 24 x 25 - 1,
                        4,095 for W = 0           because P + W <= 48. This is below 64 x W,
                                                  so the quotient fits 6 bits. For W = 0 the
                                                  term wraps from -1, and its quotient is not
                                                  used. The register keeps the 12 bits of the
                                                  product.
divisor W               0 to `SLOTS`       6      the quotient is not used for W = 0
allowance (quotient)    0 to `SLOTS` - 1   6      at most P, because s is cut to W, and P is
                                                  at most `SLOTS` - 1 while W is above 0
share - held + a        -48 to 95          8      signed
counts                  0 to 65,535        16     stop at their largest value
======================  =================  =====  ================================================

Settling
~~~~~~~~

The inputs of the lend table are the held counts, the stale flags, the shares
and the waiting and quiet flags. Let m be the first cycle from which all of
them keep their values. The held counts change in the cycle after a
decision, the waiting flags one cycle after the ready and mapped bits and the
candidate register, and a quiet flag is set only in the cycle after a
scheduler tick. Every turn from cycle m + 1 on reads final inputs only,
because it takes the held count and stale slots in the cycle before. Let k
(0 to 15) be the number of cycles from m + 1 to the next turn of VF 0.

===================================  ===========================  ==========
Register                             Final from cycle             At most
===================================  ===========================  ==========
slots in use, lender and wanting     the first turn of v from     m + 17
flags of v                           m + 1 on, plus 1
pool, weight                         m + k + 17                   m + 32
allowance of v                       m + k + 20 + v               m + 50
standing of v                        m + k + 21 + v               m + 51
===================================  ===========================  ==========

The first sweep whose turns all read final inputs starts with the turn of
VF 0 in cycle m + 1 + k and ends in cycle m + k + 16, so its pool and weight
are read from cycle m + k + 17. The turn of v in the following sweep, in
cycle m + k + 17 + v, is the first to divide with them, and its quotient is
written at the end of cycle m + k + 19 + v. The largest case is k = 15 and
v = 15, which arises when the inputs become final in the turn of VF 0. Every
LEND_STATE and LEND_POOL field and every allowance therefore holds its final
value from cycle m + 50 at the latest, and the standing of Borrowing uses the
final allowances from cycle m + 51. When only the shares, the waiting flags or
the quiet flags change, the turn in cycle m already reads them, and each bound
in the last column is one cycle less (m + 49 for every field).

Before that cycle a field can still show a value formed from earlier inputs.
A sweep that spans cycle m can also take some terms from before the change
and some from after it, and give a pool and weight, and from them
allowances, that neither the earlier nor the final inputs give. Such an
allowance can be above both targets.

Every later change of an input moves m on, so m bounds the register fields
only. The decisions follow a change after a fixed delay. A decision in cycle
d uses the standing registered from the allowance of cycle d - 1, which the
last turn of its VF formed between cycles d - 19 and d - 4, from a pool and
weight whose sweep took its held counts and stale slots from cycle d - 51 on
and its shares and flags from cycle d - 50 on. Every decision from cycle
x + 51 on therefore uses held counts and stale flags of cycle x or later only,
and every decision from cycle x + 50 on uses shares and waiting and quiet
flags of cycle x or later only, whatever changes in between.

Borrowing
~~~~~~~~~

With the lend enable at 1, a VF may borrow when its share is not 0, it holds
its share or more, and it holds fewer than s + a slots. The standing is
registered with the below-share standing of the map engine, from the same
held counts, so a map to the VF in one cycle is counted by the decision in
the next. The allowance that it uses is one cycle old, and an allowance
stands until the next turn of its VF replaces it. After a change in cycle x
that lowers the target of a borrower, the borrower can therefore go on
borrowing up to s + a with an earlier allowance a, or with one from a sweep
that spans the change, in the decisions up to cycle x + 50 (x + 49 when a
share or flag changed), whatever else changes meanwhile, its own borrows
included. It can borrow more than once in that time, and it keeps the slots
taken until they go idle or over budget or are taken back.

The victim groups of the final revision, with the lend enable at 1, are
these.

==============================  ===============================================
Candidate's VF                  Victim, in order of preference
==============================  ===============================================
below its share                 a free slot, an idle slot, an over-budget or
                                running slot whose owner is above its share
may borrow                      a free slot, an idle slot that is lendable or
                                its own, an over-budget slot whose owner is
                                above its share or is the VF itself
otherwise                       one of its own idle slots, one of its own
                                over-budget slots
==============================  ===============================================

A running slot holds a queue that is neither idle, over budget nor switching.
Each last group is one group, searched round-robin like the others, so an
over-budget slot is not preferred to a running one. A slot whose pointer
update can still reach the pipe is never a victim, as in the base revision.

A borrower never takes a running slot, and it takes an idle slot of another
VF only when that slot is lendable. Borrowers therefore rotate the lent slots
among themselves only as the slots go over budget, at the rate of the time
slices, and a queue that runs dry between two doorbells less than a tick
apart keeps its slot. A VF that holds s + a slots or more does not borrow and
rotates its own slots as at its share. The VF choice takes the largest
deficit first, so a VF below its share goes ahead of every borrower.

The VF choice reads the open classes of victim from registers, one cycle late
as in the base revision. With the lend enable at 1 a VF below its share is
eligible when the below class, which now also holds running slots of owners
above their share, is open. A VF that may borrow is eligible when its own
class or the borrow class is open. The borrow class holds the free slots, the
idle slots that are lendable and the over-budget slots of owners above their
share. Any other VF is eligible when its own class is open. While only one
job entry is free, over-budget slots leave the groups and the own and borrow
classes of every VF at or above its share (section Taking back a share). A
VF is therefore chosen only when a group of its standing holds a slot that it
may take, and a refused candidate does not return, apart from the single
refusal that a class seen one cycle late can cost (section Queue pick).

Taking back a share
~~~~~~~~~~~~~~~~~~~

A lender below its share that gets a doorbell has a waiting queue, so it is
eligible at once, whatever the allowances. Its candidate takes a free or idle
slot if there is one, and otherwise a slot of an owner above its share,
running or over budget, with a save. This is the take-back. It does not wait
for a budget to run out. The map leaves within the 9 cycles of
Doorbell-to-dispatch latency under the conditions given there, with "a slot
is free" replaced by "a slot whose owner is above its share is neither
switching nor holding a pointer update that can still reach the pipe, and the
job queue has a free entry". Otherwise it leaves once such a slot and a job
entry are there. The VF takes back one slot per decision until it holds its
share or has no waiting queue.

A lender can also hold its share or more, because its slots in use leave out
its stale slots. After a doorbell such a VF is not below its share, and it
can map without a save into one of its own idle slots. When its pick is
context-saved, the map needs a restore, and while only one job entry is free
the VF is not eligible (next paragraph). It is eligible again once the
sequencer has retired a job and two entries are free, and its map then leaves
as that of a VF at its share, after any VF below its share. The 9-cycle bound
does not apply to it. A lender whose stale slots have already been lent is
below its share and does not wait in this way.

With the lend enable at 1 the last free entry of the job queue is kept for
VFs below their share. While only one entry is free, a VF at or above its
share is given no victim that needs a save, because over-budget slots leave
its groups, a candidate of such a VF that needs a restore is refused, and
such a VF with a context-saved pick is not eligible. A take-back therefore
finds an entry even while borrowers rotate their queues on short time slices.

The held count of a victim's previous owner falls one cycle after the
decision. With the lend enable at 1, the next decision leaves that owner's
slots alone only when the loss has brought it down to its share, so two
take-backs from one owner in consecutive cycles are not refused while the
owner stays above its share.

A take-back lowers the pool, so the borrowers' allowances fall, within the
delay of Settling. A borrower that then holds more than s + a keeps its slots
until they go idle or over budget or are taken back. A slot is lent only
after a whole tick of idleness, so a slot moves from a lender to a borrower
and back at most once per scheduler tick.

Victim loop
~~~~~~~~~~~

Everything that the victim loop reads about lending is a register: the
may-borrow standing of every VF in both forms (as is, and after the loss of
the previous decision), the owner-still-above flag of every VF, the lendable
flag of every slot and the one-entry-left flag of the job queue. The
may-borrow standing selects the groups in parallel with the below-share
standing, which already selected the first two groups in the base revision.
The loop gains one AND-OR gate on the idle group (lendable, own or below) and
the standing now also selects the request of the last group. The refusal of
a restore for a VF at or above its share gates the victim in parallel with
the grants.

The pipeline model of Model checking keeps the victim groups of the base
revision. Lending changes which slot is chosen, not the order of maps, saves
and restores for one slot, and a take-back of a running slot is a save like
that of an over-budget slot, which the model covers.

Counters
~~~~~~~~

Each VF has two event counters in its counter register LEND[v]. A map is
counted when its decision is made in a cycle in which the lend enable is 1.

===============  ====  ========================================================
Counter          Bits  Counts one for each map
===============  ====  ========================================================
borrow count     16    to VF v into a slot that v did not hold, decided while v
                       held its share or more
take-back count  16    to VF v decided while v held less than its share, that
                       unmaps another VF's queue with a save
===============  ====  ========================================================

A counter counts one cycle after the decision, whatever the lend enable is
then. It stops at 65,535 and is cleared by a write of any value to LEND[v]
and by a core reset. A clearing write in the cycle in which a counter counts
wins, and that count is lost. Only the VF of the decision counts in a cycle,
so one incrementer serves the borrow counts of all VFs and one the take-back
counts. Each reads the count of that VF and writes it back one higher.

LEND_STATE[v] shows the allowance, the lender and wanting flags and the slots
in use, and LEND_POOL the pool and weight, as registered in Turns and sweeps.
The fields are given in *Ports and registers of athabasca*.

Changes and resets
~~~~~~~~~~~~~~~~~~

The lend enable reaches the core like CONTROL bit 0, and the core's copy
changes at the end of the cycle in which the core sees the write, so the
decision of that cycle still uses the old setting. Let e be the first cycle
in which the core's enable is 1 after a set, and f the first in which it is
0 after a clear. The rules below are given by the cycle of the decision.

A set starts the turns with VF 0 in cycle e. The waiting flags are registered
from that cycle on, so VF 0 is never wanting in the first sweep. The first
quiet interval of every VF starts in cycle e, so the first scheduler tick in
cycle e or later makes quiet every VF that had no queue waiting from cycle e
to that tick, even when that is less than a whole tick. The intervals after
it are whole ticks. The pool and weight of the first sweep are read from
cycle e + 16, and the allowances of the second sweep are the first that can
be above 0, from cycle e + 19 + v for VF v, used by the decisions from cycle
e + 20 + v. From there they follow by the rules of Settling. The decision in
cycle e is the first to take back running slots, to keep the last job entry
for VFs below their share, to leave an owner's slots open after a loss that
keeps it above its share, and to be counted.

After a clear, the decisions up to cycle f - 1 follow every rule of this
section and are counted. The flags, slots in use, pool, weight, sums,
allowances and valid bits are cleared at the end of cycle f, so every
LEND_STATE[v] and LEND_POOL field reads 0 from cycle f + 1, and the turn
returns to VF 0. The standing is registered from the allowances one cycle
later, so the decisions in cycles f and f + 1 can still lend a slot each, by
the groups of Borrowing on the allowances of cycles f - 1 and f. These two
decisions take back no running slot, keep no job entry, leave an owner's
slots alone after a loss as in the base revision, and are not counted. From
cycle f + 2 the may-borrow standing of every VF is 0, and every decision
follows the rules of the base revision. Slots already lent stay with their
borrowers until they go idle or over budget, and are then taken by VFs below
their share, as after a lowered share. The counters keep their values. The
stale flags are kept by the slot table whatever the lend enable is.

A written share is read from the next turn of its VF on, and every field
settles within the bound of Settling, with m the first cycle in which the
share table holds the new share. A lowered share of a borrower makes more of
its slots lent, and a raised share of a lender lets it take more back. With
the lend enable at 1, a VF below its share takes running slots of a VF above
its share, so a lowered share takes slots away within a few decisions
instead of as they go over budget. Time slices do not enter the lending
rule. They only set how often lent slots go over budget and rotate.

A core reset clears the lend enable, the flags, pool, weight, allowances,
valid bits and counters with the rest of the core. After the reset the block
schedules as the base revision until the enable is set again. An APB reset
alone changes none of them, and lending goes on with the current tables.

Differences from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 formed the classes, pool and weight of every VF in every cycle
and stepped the allowances. The rules of the classes, the pool and the
weight, the victim groups, the counters, the registers and their fields, and
the behaviour with the lend enable at 0 and after a reset are unchanged.
These differences are seen at the registers and ports.

=========================  ==================================  ==================================
Item                       Release 1.0                         This revision
=========================  ==================================  ==================================
slots in use, lender and   registered in every cycle, the      registered in the turn of the VF,
wanting flags in           lender flag formed from the share   once per sweep
LEND_STATE                 of the current cycle
pool and weight in         registered in every cycle           registered once per sweep, at
LEND_POOL                                                      the end of the turn of VF 15
allowance                  one slot toward its target every    set to its target in one write,
                           second cycle                        two cycles after the turn of
                                                               the VF
settling                   m + 2d + 4 for an allowance at      m + 50 for every field, from the
                           distance d, from the cycle in       cycle in which the inputs of the
                           which the pool, weight and          lend table stop changing
                           wanting flags stop changing
share written between the  could ask for one step beyond the   does not arise, because the
two products of a step     target                              allowance takes no steps
weight without the VF's    stepped toward ceil(P x s / W),     at most P, because s is cut
own share                  stopping at `SLOTS`                 to W
borrowing on a fallen      once more, in the cycle of the      up to s + a of an earlier
allowance                  fall, to s + a + 1 slots            allowance, in the decisions up
                                                               to x + 50 after a change in
                                                               cycle x
=========================  ==================================  ==================================

.. include:: model_checking.rst

Clocks and modes
----------------

===========  ================================  ===================================
Clock        Period                            Domain
===========  ================================  ===================================
core_clk     1111 ps (900 MHz)                 everything except the APB front end
apb_pclk     10 ns (100 MHz), asynchronous     APB slave, its half of the
                                               crossing, its reset synchronizer
===========  ================================  ===================================

======  =============================  =====================================
Mode    Clocks                         Held by case analysis
======  =============================  =====================================
func    core_clk 1111 ps, apb_pclk     `scan_en` = 0, `test_mode` = 0
        10 ns
shift   both at 10 ns                  `scan_en` = 1, `test_mode` = 1
======  =============================  =====================================

Every signal that crosses between the clocks passes a two-flop synchronizer.
These are the APB request and acknowledge and the core's blocked status,
which is set by the core reset and held for 32 cycles after it. The
address, data, direction, read data and error of an access are held stable
from the request until the acknowledge has been seen, so they cross without
synchronizers. Every path between the two clocks is bounded by a maximum
delay of 1111 ps without clock latency, which is shorter than the two cycles
the synchronizers take, and its hold is not timed. The reset pins are bounded
the same way, with 1111 ps from `core_rst_n` and 10 ns from `apb_presetn`.

The core clock enters on the south edge. Clock gates are the kit's ICG cells,
with their test enable driven by `scan_en`. The tree is built from BUFx16f at
the root and BUFx12f below it, and the clock gates are balanced with the free
registers. The clock pins of the ten SRAM macros are clocked ahead of the
register tree, by the lead given in section SRAM, which settles the hold of
the SRAM inputs as derived there. Each macro clock pin has a buffer of its own, tapped from the tree
where it gives that lead, because the 25 fF pins hung directly on a tree net
would slow the net.

The port budgets count from the mean register arrival, so every register on
a port path must be clocked within 5% of the period (55.6 ps) of that mean
at each corner. The tree builder does not see this, and it left the leaves
of the dispatch slices about 60 ps early and the gated register slices of
the AXI4 and pipe-state ports about 60 ps late. After the tree, each group
of port registers is traced to its head, the first buffer or clock gate on
the register tree. An early head gets delay buffers at its clock input, and
a late head is moved to an earlier tap, until every port register lies
within 25 ps of the mean by placement estimates.

A head moves all of its registers together, so registers behind one clock
gate that spread among themselves stay spread. In the final revision the
130 AXI4 read-data registers behind the read-data port's main gate spread
over 58 ps after the tree, and once routed 17 of them arrived 65.8 ps ahead
of the mean at SS (run route-12). The final revision's ECO stage therefore
measures every port register on the sign-off parasitics, with the arrival
that the port budgets use, and moves those more than 45 ps ahead of the mean
behind one BUFx4f_ASAP7_75t_L for each clock net. The 45 ps leave 10.6 ps of
the limit for the new buffer's wire and the change of the mean, which the
stage cannot time before routing. The buffer adds about 18 ps, so a
register moved from as early as 66 ps ahead lands about 48 ps ahead, and
none can pass the mean.

Timing budgets
--------------

The slow corner is SS, 0.63 V and 100 C with 5% OCV on cells and nets, 33 ps
setup uncertainty and 8 ps hold uncertainty. Hold is also met at FF.

Period
~~~~~~

=======================================================  =========
Item                                                     ps
=======================================================  =========
core_clk period                                          1111
setup uncertainty                                        -33
capture flop setup at SS                                 -15
5% early and late derate on 150 ps of unshared clock     -15
data path at 5% late derate (1048 / 1.05)                998
launch flop clock-to-output at SS                        -80
left for logic and wire                                  about 920
=======================================================  =========

The flop figures are those of the kit's LVT DFFHQNx1 at SS with about 5 fF of
load.

Ports
~~~~~

Every `core_clk` port is registered at the pin, so the time left inside the
block only has to carry a buffer and the wire between the pin and the port
register. That time is the period less the interface's budget and the setup
uncertainty.

==============  ======  =================================
Interface       Budget  Left in the block
==============  ======  =================================
doorbell        555 ps  1111 - 555 - 33 = 523 ps
dispatch        444 ps  1111 - 444 - 33 = 634 ps
pipe-state      500 ps  1111 - 500 - 33 = 578 ps
AXI4            611 ps  1111 - 611 - 33 = 467 ps
APB             4 ns    10000 - 4000 - 33 = 5967 ps
==============  ======  =================================

The budgets are counted from the mean clock arrival at the port registers. In
`shift` every port has 4 ns of a 10 ns period.

SRAM
~~~~

The kit's SRAM models are characterized at the typical corner only, with a
clock-to-output of 218 ps and a setup and hold of 50 ps at every input. At SS
they are taken with a 10% derate, which gives a clock-to-output of 240 ps.
Every figure that rests on them is an estimate.

The macro clock pins are clocked ahead of the register tree. The tree script
aims at 50 ps at SS from placement estimates, and after routing the lead is
60 to 83 ps at SS, 46 to 63 ps at TT and 38 to 53 ps at FF against the mean
register clock (run route-8, the ECO stage's clock reports). The routed
figures are the design values. The final revision's routed lead is 59.7 to
85.0 ps at SS, 47.1 to 62.7 ps at TT and 40.5 to 53.3 ps at FF (run
route-10); its 2 ps more at SS is inside the margins that its sign-off
timing shows. A read launches by the lead early, so the
descriptor and pointer reads have at least 1111 - 33 + 60 - 240 - 15 = 883 ps before derate
for the bank multiplexer and the wire to the map register. The pointer read
is the longer of the two, because the map register stands about 90 um east
of the pointer banks. The paths into the macros lose the lead, which leaves
1111 - 33 - 83 - 50 - 80 = 865 ps before derate for the short path from the
candidate register and the write buffers. At FF the hold requirement of
50 + 8 = 58 ps at a macro input falls to 5 to 20 ps relative to the register
clock, which the launching flop covers with about one buffer per input
instead of long delay chains.

Critical paths
~~~~~~~~~~~~~~

====================================  ======  ======================================
Path                                  Cycles  Design
====================================  ======  ======================================
victim choice with write-back          1      registered slot flags, one-hot victim
                                              driving the write enables
descriptor read to map register        1      SRAM clock-to-output, bank multiplexer
pointer read to map register           1      SRAM clock-to-output, 90 um of wire
SRAM inputs                            hold   macro clocks 60 to 83 ps early at SS
====================================  ======  ======================================

The held counts and the shares that the victim loop reads sit beside the slot
table in the central band, to keep the loop's wire short.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The ECO stage repairs the routed block with the sign-off parasitics. It first
moves the cells of the worst setup path at SS to their SLVT twins, one path
at a time, and takes back any swap that brings hold at FF below its floor.
The swaps stop when setup reaches the setup margin or when no cell of the
worst path can move any more. The resizer runs only where the swaps leave
setup or hold in either mode below its target, or a slew or capacitance
limit broken. It sizes cells for setup up to the setup margin, adds hold
buffers up to the hold margin, and its cells are then placed and routed.

The final revision's targets are +5 ps of setup at SS and +2 ps of hold at
FF in both modes, where release 1.0 left +0.3 ps and +3.5 ps. The margins
of the repair exceed the targets by two allowances.

* The stage times the routed block on the parasitics that sign-off extracted
  before the repair. After swaps alone the two agree within 0.1 ps (runs
  route-6 to route-10), because no wire changes. New cells are timed without
  their wires, and their nets and the nets around them are routed again.
  Repaired with new wires to margins of 10 and 5 ps, route-2 and route-4
  signed off at +11.5 and +12.1 ps of setup and +5.5 and +6.2 ps of hold,
  but route-4's first round, whose clone was timed without its wires, signed
  off 71 ps below its own figure. Clones and buffers are therefore kept out
  of the setup repair.
* The repairs act on each other. A swap or a larger cell speeds up a path and
  takes its hold slack (on route-6, swaps on the 50 worst paths took hold
  from +1.1 to -4.6 ps in func and to -31.1 ps with the shift paths). A hold
  buffer loads its driver and delays paths that share it, and the resizer
  keeps setup only to its margin when it adds one.

=====================================  ============  ============
Item                                   Setup, SS     Hold, FF
=====================================  ============  ============
target after the ECO stage             +5 ps         +2 ps
allowance for the spread and the       5 ps          2 ps
mutual effect of the repairs
margin of the repair                   10 ps         4 ps
=====================================  ============  ============

The swaps may take hold down to the target, because a swap changes no wire
and sign-off reads it as the stage does. The base revision keeps the stage
that it was signed off with: margins of 10 and 5 ps, with targets of 0, so
that it repairs with new wires only on a miss.

Area and floorplan
------------------

Area
~~~~

==================  =====  ===============  ==========
Macro               Count  Size (um)        Area (um2)
==================  =====  ===============  ==========
fakeram_256x64      6      16.72 x 42       4,213
fakeram7_256x32     4      8.36 x 42        1,404
total                                       5,618
==================  =====  ===============  ==========

Before the first synthesis the standard-cell area was estimated at about
8,100 um2 for 48,000 instances. About 11,000 flops, most of them in the three
queue maps, the slot table, the pending updates and the port registers, take
about 4,000 um2 as scan flops of 0.36 um2, and about 37,000 other cells at an
average of 0.11 um2 take the rest. The first synthesis came out far above
that count at every slot count, so the size is corrected to the synthesized
figures of the table in Slot count and cell count. The first placement held
about 9,900 um2 of standard cells at `SLOTS` = 32 (run trial-0), and the
placement at `SLOTS` = 24 holds 9,259 um2 (run trial-1).

Utilization is the standard-cell area over the core area less the macro area.
The standard-cell area counts every placed standard cell except fill and
decap cells, so tap cells are counted.

Outline
~~~~~~~

The outline is a rectangle of 1.6:1 with its long edges east and west, so
the height is 1.6 times the width. The core is inset by 1.08 um on every
side. It was fixed at RTL freeze from the first routed run (route-1) for a
utilization of 52%, and it is frozen for both revisions, together with the
pin positions and the macro placement. The final revision adds about 8% of
logic and so lands at about 56%.

The derivation:

==========================================  ===========================
Quantity                                    Value
==========================================  ===========================
standard cells of route-1, without taps     10,544 um2
tap cells on that outline (3,964)           116 um2
standard-cell area A                        10,660 um2
area beside the macros, A / 0.52            20,499 um2
macro area                                  5,618 um2
core area                                   26,117 um2
die width W from (W - 2.16)(1.6 W - 2.16)   129.52 um
==========================================  ===========================

The die width is rounded to the 0.054 um site and the height to the 0.27 um
row, which gives the frozen outline:

===============  ====================================
Item             Value
===============  ====================================
die              129.492 x 207.36 um (26,851 um2)
core             1.08 to 128.412 x 1.08 to 206.28 um
core area        26,129 um2, 20,511 um2 beside macros
aspect           1.601
utilization      52.0% at the route-1 cell area
===============  ====================================

The routed base revision must stay within 1 point of 52%, and the routed
final revision must not exceed 56%. The tolerance covers the two parts of the
cell area that the derivation could not fix. The taps were counted on
route-1's outline, and the frozen outline holds more of them. The repair
after the clock tree follows the timing of each run rather than the RTL, and
it has grown since route-1 by the hold repair of the scan shift paths and by
the balance of the port registers. The routed runs of the base revision on
the frozen outline (route-2 to route-10) hold 10,829 to 10,866 um2.

=========================================  ===============  ==========
Part                                       Area             Points
=========================================  ===============  ==========
taps, 4,260 on the frozen outline          +8 um2           +0.04
against the 3,964 counted above
repair added since route-1, route-2        +161 to +198     +0.8 to
to route-10                                um2              +1.0
tolerance                                  205 um2          1.0
=========================================  ===============  ==========

A placed block has neither the tree nor its repair, which add about 1,100
um2 (5.4 points) to the base revision: 520 um2 of clock buffers, 472 um2 of
hold buffers and about 100 um2 of slew buffers on the scan enable (release
1.0). At placement only the upper bound is therefore checked. The floorplan
script (`flow/check_floorplan.py --revision base` or `final`) applies these
figures, and keeps a ceiling of 65% for both revisions.

Before the freeze, the trial die was sized from the placement at `SLOTS` =
32 (about 9,900 um2 at 52%) and widened once to 126.36 x 202.23 um, on which
route-1 sat at 54.8% without its taps.

Macro placement
~~~~~~~~~~~~~~~

The macros have their pins on one vertical edge, on M4. They stand in
back-to-back pairs, facing the logic with their pin edges, so no channel is
lost between the two macros of a pair. The pairs stand 16.2 um in from the
east and west die edges, which leaves 14 um of rows for the port registers,
and the staging pair stands about 15 um below the north edge. Stacked pairs
are 12 um apart. Each macro has a halo of 1.08 um. The positions are derived
from the die size, so they follow the outline.

================================  ==================================  ==============================
Macros                            Place                               Pin edges
================================  ==================================  ==============================
staging S0, S1 (256x64)           north-east, under the AXI4 pins     S0 west to the sequencer,
                                                                      S1 east to the pipe-state strip
descriptor D0 to D3 (256x64)      east, two pairs below the staging   D0 and D2 west to the map
                                  pair                                engine, D1 and D3 east to the
                                                                      dispatch strip
pointer P0 to P3 (256x32)         west, two pairs beside the          P0 and P2 west to the
                                  doorbell pins                       doorbell strip, P1 and P3 east
================================  ==================================  ==============================

In the trial die the pointer column spans x = 16.2 to 32.9 um and the
descriptor and staging column x = 76.7 to 110.1 um, which leaves about 43 um
for the central band. That band carries the ready-map set wiring from the
doorbell to the map engine and is the congestion risk of the design. Its
width and the channels between stacked pairs are set from the trial global
route. The APB slave and its synchronizers sit in the south-west.

Pins
~~~~

=====  ==================  ====  ==============================================
Edge   Interfaces          Pins  Span
=====  ==================  ====  ==============================================
west   APB, doorbell       131   APB from the south end up to the pointer
                                 column, doorbell along the middle half of the
                                 pointer column
east   dispatch,           447   dispatch beside the descriptor pairs,
       pipe-state                pipe-state from 6 um below the staging pair
                                 to the north end
north  AXI4                424   the whole edge
south  clock, reset, test  20    scan inputs in the west half, clock, reset
                                 and mode pins in the middle, scan outputs in
                                 the east half
=====  ==================  ====  ==============================================

Each interface is spread along the part of its edge beside the logic it
feeds. Pins are placed on M4 on the east and west edges and on M5 on the
north and south edges, with a track pitch of 48 nm. The densest span is that
of the pipe-state ports, with 274 pins in about 64 um, or one pin in about
five tracks.

Power
~~~~~

Signals are routed on M1 to M7, and the power grid uses M8 and M9 with
followpins on M1 and M2. The rails are fed from the vertical M9 straps by via
stacks. M8 runs parallel to the rails, so an M8 strap over standard-cell rows
is kept narrow enough that every rail of the other net stays reachable. The
narrow straps stand in every second gap between rails and carry current
between the M9 straps. Wide M8 is used only over the macro columns. The M9
pitch puts straps of both nets over every macro, the narrowest of which is
8.36 um wide. M9 straps wider than 1 um need 1 um of spacing, which limits
them to 2.2 um at this pitch.

=====  ======================  =========  =============  ====================================
Layer  Where                   Width      Pitch per net  Notes
=====  ======================  =========  =============  ====================================
M9     whole core              2.2 um     6.48 um        block supply pins
M8     standard-cell rows      0.08 um    1.08 um        centred between rails, no rail covered
M8     macros                  0.48 um    2.304 um       one strap on each supply pin, stacks to M4
M1/M2  rows                    followpin
=====  ======================  =========  =============  ====================================

The via stacks from M2 to M9 have two cuts, which keeps the M3, M5 and M7
tracks free. The stacks from M9 to the macro pins on M4 have six cuts,
because each macro pin carries a share of a whole macro's current. Six is
the most that keeps the M7 pads within 0.64 um. Where an M9 strap covers only
the end of a pin, the grid builder makes a stack of five or three cuts, whose
M5 pad is an even multiple of the M5 width, which the rules forbid. Such
stacks are removed after the grid is built.

Over the macros, each M8 strap is centred on one M4 supply pin of its own
net, and every pin also has a two-cut stack up to its strap. The SRAMs stand
in abutting pairs, the west one as placed and the east one mirrored, and the
macro grid leaves no halo at their common edge. The M8 straps of both macros
so run under the M9 strap over that edge, which ties the pair to it. Most of
the drop to a macro pin is in the vertical M9 transport, and the rest in the
stacks. In the flow's own drop trial on the placement of route-4, with the
earlier macro grid, the worst macro read 31 mV, and 9 mV with every M9 strap
taken as ideal. The present grid read 16.7 mV there.

The static IR drop is at most 3% of 0.63 V, or 18.9 mV, on each rail, with
each 256x64 macro taken at 4 mW and each 256x32 macro at 2.5 mW. The macros
together draw 34 mW, and the block about 73 mW at SS (run route-2).
Sign-off adds each macro's figure from the limits to the power that the
macro's Liberty view gives it (about 2.55 mW), so it takes the macros at about
6.55 mW and 5.05 mW, 1.6 and 2 times the figures above. Its drop at the macro
pins is therefore an upper bound.

The block is taken to sit on a die that is fed from the interposer through
micro-bumps, as a data-center GPU is. The bumps stand in rows 25 um apart
that alternate between VDD and VSS, with one bump every 40 um along a row,
and the rows of each net are staggered by 20 um. Each net so has twelve
bumps over the block. A bump's pad is 16 um square and lands on the M9
straps of its own net under it, so sign-off feeds each of those straps along
the pad's length. Feeding every M9 strap over its whole length would hide the
drop along the straps and the M8 spreading between them, and a single point
for each bump would overstate the drop at the pad. The feed points are
printed by the script `flow/power/feed_points.py`.

Test
----

Full scan is in eight chains, balanced by flop count to within one flop.
Every flop is a scan flop with an inverting output only, so the data inverts
at every stage of a chain. The chains are stitched by placement in eight
vertical stripes from west to east, and each starts and ends at the south
edge. The `apb_pclk` flops head chain 0, followed by a lockup latch. No chain
ends on the first stage of a synchronizer. In `shift` both clocks run at
100 MHz and are timed together.

In `func` the paths from `scan_in[7:1]` and to `scan_out` carry a multicycle
of nine `core_clk` periods for setup and eight for hold. They are not real
single-cycle paths, for two reasons. First, `scan_en` is held at 0 in `func`,
so the scan input of the first flop of each chain is never selected, and
nothing that arrives on `scan_in` can reach a register. Second, `scan_out` is
the output of the last flop of its chain, and the tester samples it only in
`shift`, where the clocks run at 10 ns and the same ports are timed in a
single cycle. The multicycle keeps the 4 ns port budget of the test pins in
`func` without timing a value that no one reads. `scan_in[0]` feeds the
`apb_pclk` flops of chain 0 and needs no exception.

Slot count and cell count
-------------------------

Synthesis at the slow corner, with LVT cells, gives these counts for the
three values of `SLOTS` (run `make synth` with `VERILOG_TOP_PARAMS="SLOTS n"`,
RTL of commit 44c5209). The counts leave out the ten macros, whose area is
5,503.8 um2 in their Liberty view.

=====  ====================  ==================
SLOTS  Standard-cell count   Standard-cell area
=====  ====================  ==================
24     71,151                8,951 um2
32     73,782                9,375 um2
48     81,648                10,416 um2
=====  ====================  ==================

Each slot costs about 330 cells between 24 and 32 slots and about 490
between 32 and 48, close to the planned 300. The rest of the block is far
larger than planned: the ready map holds 3,072 flops with four 1,024-way
decoders, the queue pick 16 round-robin arbiters over 64 queues, and the
world-switch sequencer about 3,200 flops of port slices and stream FIFOs.
No value of `SLOTS` comes near 48,000, so `SLOTS` is set to 24, the nearest,
and the plan's size estimate is corrected to these figures. Nothing was
added or removed to reach a size.
