Ports and registers of athabasca
================================

The block `athabasca` has four interfaces on `core_clk` and one on
`apb_pclk`. Doorbells arrive on the west edge, map commands, pointer updates
and pipe state leave and return on the east edge, and the save areas in
memory are reached through an AXI4 master on the north edge. Software reaches
the tables through the APB slave on the west edge. This document gives what
is seen at the pins. The scheduling rules behind it are in the specification
of the block.

Ports
-----

Every port on `core_clk` is registered at the pin in both directions. Inputs
pass one register before any logic, outputs come straight from a register,
and no ready output depends combinationally on an input. Every valid and
ready channel follows the AXI handshake rules. A transfer takes place on a
rising edge at which valid and ready are both high, and a valid, once
asserted, is held with its payload until the transfer.

The budget of an interface is the input and output delay given to the
neighbour, counted from the mean clock arrival at the port registers.

=================  =====  ======================  ======
Interface          Edge   Clock                   Budget
=================  =====  ======================  ======
doorbell           west   core_clk                555 ps
dispatch           east   core_clk                444 ps
pipe-state         east   core_clk                500 ps
AXI4 master        north  core_clk                611 ps
APB                west   apb_pclk                4 ns
clock and reset    south  core_clk                4 ns
test               south  core_clk and apb_pclk   4 ns
=================  =====  ======================  ======

A slot is numbered 0 to `SLOTS` - 1 and is carried in a 6-bit field at every
port, so the pin list does not depend on `SLOTS`. A queue is numbered 0 to
1023. Bits 9:6 of the queue number are its VF and bits 5:0 its index within
the VF.

Doorbell
~~~~~~~~

==========  ===  =====  ==================================================
Port        Dir  Width  Function
==========  ===  =====  ==================================================
db_valid    in   1      doorbell offered
db_ready    out  1      doorbell taken, low while the port holds two
                        doorbells and during core reset
db_queue    in   10     queue number
db_wptr     in   32     new write pointer of the queue, stored whole
==========  ===  =====  ==================================================

One doorbell can be taken on every cycle. A doorbell stores its pointer in
the queue's pointer word and marks the queue ready. If the queue holds a
slot, the pointer is also sent on the update channel. The port holds two
doorbells. A doorbell waits there while its bank's pointer write buffer is
full, and the next one waits behind it. `db_ready` is low while both are held.

Dispatch
~~~~~~~~

The dispatch interface has three channels. The map channel carries one beat
for each decision of the scheduler. The update channel carries new write
pointers for queues that already hold a slot. The idle channel carries the
pipes' reports of slots whose queue has run dry.

================  ===  =====  ================================================
Port              Dir  Width  Function
================  ===  =====  ================================================
dsp_valid         out  1      map beat offered
dsp_ready         in   1      map beat taken
dsp_slot          out  6      slot given to the queue
dsp_queue         out  10     queue to run in the slot
dsp_desc          out  64     the queue's descriptor as stored
dsp_wptr          out  32     the queue's write pointer
dsp_save          out  1      the slot's previous queue must be saved first
dsp_restore       out  1      the queue's saved state will be restored into
                              the slot, and the queue must not start before
                              its last restore beat
dsp_upd_valid     out  1      pointer update offered
dsp_upd_ready     in   1      pointer update taken
dsp_upd_slot      out  6      slot of the queue
dsp_upd_queue     out  10     queue that the update is for
dsp_upd_wptr      out  32     new write pointer
dsp_idle_valid    in   1      idle report, without a ready, taken on
                              every cycle outside core reset
dsp_idle_slot     in   6      slot whose queue has run dry
================  ===  =====  ================================================

A map beat to a slot that holds a queue also unmaps that queue, so one
decision is one beat. The pipe stops the previous queue of the slot when it
takes the beat. With `dsp_save` high it first sends that queue's state on
the save channel. With `dsp_save` low the previous queue's state is dropped,
either because the slot was free or because its queue had reported idle.

`dsp_restore` is high when the queue was last unmapped with a save. The
queue's state then follows on the restore channel, and the pipe starts the
queue only after the beat with `pipe_rest_last` for that slot. With
`dsp_restore` low the pipe starts the queue at once from its descriptor and
write pointer.

Pipe-state save and restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state of one slot is 1 KB, moved as 64 beats of 128 bits. Save beat k
is written to byte 16k of the queue's save area, and restore beat k is read
from there.

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
pipe_save_valid     in   1      save beat offered by the pipe
pipe_save_ready     out  1      save beat taken
pipe_save_slot      in   6      slot being saved
pipe_save_data      in   128    state beat
pipe_save_last      in   1      beat 63 of the context (not checked)
pipe_rest_valid     out  1      restore beat offered to the pipe
pipe_rest_ready     in   1      restore beat taken
pipe_rest_slot      out  6      slot being restored
pipe_rest_data      out  128    state beat
pipe_rest_last      out  1      beat 63 of the context
==================  ===  =====  ==========================================

The block counts save beats itself and takes them only for the oldest save
whose data it has not yet received. A beat for any other slot stays in the
port register, `pipe_save_ready` falls after at most two such beats, and the
port stalls. Each restore is sent as 64 beats in order, and the restores of
different slots are sent whole, one after another, in the order of their
maps.

AXI4 master
~~~~~~~~~~~

The master moves contexts between the staging buffer and the save areas in
memory. Every context is one INCR burst of 64 beats of 16 bytes at the
queue's save address, which is the save-area base plus the queue's save
index times 1024. A burst is 1 KB aligned, so it never crosses a 4 KB
boundary.

===============  ===  =====  ===============================================
Port             Dir  Width  Value or function
===============  ===  =====  ===============================================
axi_awvalid      out  1
axi_awready      in   1
axi_awid         out  4      0
axi_awaddr       out  40     save address of the queue being saved
axi_awlen        out  8      63
axi_awsize       out  3      4 (16 bytes)
axi_awburst      out  2      1 (INCR)
axi_awcache      out  4      0011 (normal, non-cacheable, bufferable)
axi_awprot       out  3      000
axi_wvalid       out  1
axi_wready       in   1
axi_wdata        out  128
axi_wstrb        out  16     all ones
axi_wlast        out  1      beat 63
axi_bvalid       in   1
axi_bready       out  1
axi_bid          in   4      ignored
axi_bresp        in   2      other than OKAY sets the AXI error bit
axi_arvalid      out  1
axi_arready      in   1
axi_arid         out  4      0
axi_araddr       out  40     save address of the queue being restored
axi_arlen        out  8      63
axi_arsize       out  3      4 (16 bytes)
axi_arburst      out  2      1 (INCR)
axi_arcache      out  4      0011
axi_arprot       out  3      000
axi_rvalid       in   1
axi_rready       out  1
axi_rid          in   4      ignored
axi_rdata        in   128
axi_rresp        in   2      other than OKAY sets the AXI error bit
axi_rlast        in   1      ignored
===============  ===  =====  ===============================================

Both channels use ID 0, so responses return in order. The block counts the
beats of every burst itself. The write address of a burst enters the address
port with its first save beat, and write beats never wait for `axi_awready`.
While one address waits for `axi_awready`, the write beats of that burst and
of the next one can be sent. A third save waits for room in the address port.
The read burst of a restore is issued as soon as a staging context is free,
without waiting for the map or for the save of the same slot. The master has
no lock, QoS, region or user signals. A response other than OKAY sets the
sticky AXI error bit in STATUS, and the burst is otherwise treated as complete
and its data used as received.

APB
~~~

The slave follows APB3 without write strobes. Every access is 32 bits wide.

===========  ===  =====  =================================================
Port         Dir  Width  Function
===========  ===  =====  =================================================
apb_pclk     in   1      APB clock, 100 MHz, asynchronous to core_clk
apb_presetn  in   1      APB reset, active low
apb_psel     in   1
apb_penable  in   1
apb_pwrite   in   1
apb_paddr    in   16     byte address, bits 1:0 ignored
apb_pwdata   in   32
apb_prdata   out  32     read data, 0 on a refusal and on every write
apb_pready   out  1
apb_pslverr  out  1      access refused, with no effect
===========  ===  =====  =================================================

The registers sit in the `core_clk` domain, and every access crosses to it
and back through a request and acknowledge handshake, so there is no
zero-wait transfer. An access is performed in the core exactly once. With
`core_clk` at 1111 ps, CONTROL, TICK, SAVE_BASE and STATUS answer with 3 or 4
wait states, depending on the phase of the two clocks, and the tables with 3
or more, adding the time the table takes to grant the access. A
table access waits at its SRAM bank or flop table for a cycle in which no
map read uses it, and comes before posted pointer writes, so its latency has
no bound while maps read the bank on every cycle.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

==========  ===  =====  =====================================================
Port        Dir  Width  Function
==========  ===  =====  =====================================================
core_clk    in   1      core clock, 900 MHz (100 MHz in scan shift)
core_rst_n  in   1      core reset, active low, asynchronous
scan_en     in   1      scan shift enable, low in functional mode
test_mode   in   1      selects the reset pins directly as reset, low in
                        functional mode
scan_in     in   8      scan chain inputs, without effect while scan_en is
                        low
scan_out    out  8      scan chain outputs, valid only while the chains
                        shift; in functional mode each bit follows a flop
                        and must not be sampled
==========  ===  =====  =====================================================

Reset at the ports
~~~~~~~~~~~~~~~~~~

Both edges of `core_rst_n` pass a two-flop synchronizer in `core_clk`, so
the pin must be held low for at least three `core_clk` cycles. Edges are
counted from the change of the pin, and each count is one higher when the
first stage of the synchronizer resolves late.

=================  ====  ===================================================
`core_rst_n`       Edge  At the ports
=================  ====  ===================================================
falls              3     every valid and ready output of the `core_clk`
                         interfaces is low after this edge, and
                         `dsp_idle_valid` is ignored
falls              4     the internal logic enters reset
rises              3     ports and internal logic leave reset after this edge
rises              4     the ready outputs are high again after this edge
=================  ====  ===================================================

A transfer that completes on an earlier edge of the assertion is taken, but
its effect may be lost with the reset. A doorbell offered in the first cycle
in which `db_ready` is high again is taken and served normally.

`apb_presetn` is handled the same way in `apb_pclk`. `apb_pready` and
`apb_pslverr` are low after the third edge following the fall of the pin, and
a transfer in progress is abandoned. A transfer whose setup phase is in the
first cycle after `apb_presetn` rises is held until the slave leaves reset and
is then served normally. It can take more wait states than usual, because it
also waits for the core to finish an access that the reset abandoned.

The APB slave sees the state of the core reset through a two-flop synchronizer
in `apb_pclk`. It refuses every access from the time it sees the core enter
reset until 32 `core_clk` cycles after the core has left reset, which is up to
about eight `apb_pclk` cycles after `core_rst_n` rises. Such a refusal takes
exactly one wait state. An access that the core performed before the reset
started completes normally if its acknowledge reaches the APB slave first, a
read with the data read before the reset. Otherwise an access already on its
way into the core when the core reset starts completes with `apb_pslverr`
high. It has either been performed whole or not at all, and a descriptor or
pointer write that was performed stays in the SRAM. An access raised before or
during a core reset is never performed after it.

Pipe obligations
----------------

The block relies on these rules at the pipes' side of the dispatch and
pipe-state ports.

* A slot holds the queue of the last map beat taken for it. The pipe drops a
  pointer update whose `dsp_upd_queue` is not the queue that the slot holds.
* The pipe reports a slot idle only after it has acted on every pointer update
  that it has taken for that slot, and only for the queue that the slot holds.
* After a map beat with `dsp_save` high, the pipe sends the 64 beats of the
  previous queue's state for that slot, with `pipe_save_last` on the last.
  Saves are sent whole, in the order in which their map beats were taken.
  The pipe sends save beats for no other reason.
* After a map beat with `dsp_restore` high, the pipe starts the queue only
  after it has taken the restore beat with `pipe_rest_last` for that slot.
  After a map beat with `dsp_restore` low, it starts the queue at once.
* The pipe takes restore beats without waiting for the block to take any
  save beat. The block sends restore data for a slot only after it has taken
  all 64 save beats of that slot.
* The neighbours on the dispatch, pipe-state and AXI4 interfaces are reset by
  `core_rst_n` together with the block.

Registers
---------

The register map is addressed in bytes. Reads of bits that are not listed
return 0, and writes to them are ignored. Descriptors and write pointers are
held in SRAM, have no reset value and keep their contents through a core
reset. Every other register is reset by the core reset only.

==============  ==============  ======  =========  ====================================
Address         Name            Access  Reset      Contents
==============  ==============  ======  =========  ====================================
0x0000 + 8q     DESC_LO[q]      RW      none       descriptor bits 31:0 of queue q
0x0004 + 8q     DESC_HI[q]      RW      none       descriptor bits 63:32 of queue q
0x2000 + 4q     WPTR[q]         RW      none       write pointer of queue q
0x3000 + 4v     SHARE[v]        RW      0          guaranteed share of VF v
0x3040 + 4v     SLICE[v]        RW      16         time slice of VF v
0x3100 + 4s     SLOT[s]         RO      0          slot s, owner and flags
0x3200 + 4s     SLOTB[s]        RO      0          slot s, budget and save index
0x3300          CONTROL         RW      0          scheduler enable, lend enable
0x3304          TICK            RW      1023       scheduler tick period
0x3308          SAVE_BASE_LO    RW      0          save-area base, low bits
0x330C          SAVE_BASE_HI    RW      0          save-area base, high bits
0x3310          STATUS          RO/W1C  SLOTS      size, share sum, AXI error
0x3340 + 4v     LEND_STATE[v]   RO      0          lend allowance and class of VF v
0x3380 + 4v     LEND[v]         RO/WC   0          take-back and borrow counts of VF v
0x33C0          LEND_POOL       RO      0          lend pool and weight
==============  ==============  ======  =========  ====================================

Here q is 0 to 1023, v is 0 to 15 and s is 0 to 63. Every address outside
these ranges is undecoded. STATUS resets to `SLOTS` in bits 5:0 and 0 in the
other bits. CONTROL bit 1, LEND_STATE, LEND and LEND_POOL exist in the final
revision only. In the base revision CONTROL bit 1 reads 0 and ignores writes,
and LEND_STATE, LEND and LEND_POOL are undecoded.

Register fields
~~~~~~~~~~~~~~~

=============  =======  ======  ==========================================================
Register       Bits     Access  Field
=============  =======  ======  ==========================================================
DESC_LO        31:0     RW      descriptor bits 31:0
DESC_HI        31:0     RW      descriptor bits 63:32
WPTR           31:0     RW      write pointer
SHARE          5:0      RW      guaranteed share, in slots
SHARE          21:16    RO      slots held by the VF
SLICE          15:0     RW      time slice, in scheduler ticks
SLOT           9:0      RO      queue held by the slot
SLOT           13:10    RO      VF of that queue
SLOT           16       RO      valid (the slot holds a queue)
SLOT           17       RO      idle (the queue has been reported idle)
SLOT           18       RO      switching
SLOT           19       RO      over budget (the remaining budget is 0)
SLOTB          15:0     RO      remaining budget, in scheduler ticks
SLOTB          25:16    RO      save index of the queue held
CONTROL        0        RW      scheduler enable (no decision is made while it is 0)
CONTROL        1        RW      lend enable (LEND)
TICK           15:0     RW      scheduler tick period in core_clk cycles, minus one
SAVE_BASE_LO   31:10    RW      save-area base address bits 31:10
SAVE_BASE_HI   7:0      RW      save-area base address bits 39:32
STATUS         5:0      RO      SLOTS
STATUS         21:16    RO      sum of the shares of all VFs
STATUS         24       W1C     AXI error, sticky, cleared by writing 1
LEND_STATE     5:0      RO      allowance, slots above its share that the VF may hold
LEND_STATE     6        RO      lender
LEND_STATE     7        RO      wanting
LEND_STATE     13:8     RO      slots in use (held, less stale idle slots)
LEND           15:0     RO      take-back count, saturating at 65,535
LEND           31:16    RO      borrow count, saturating at 65,535
LEND_POOL      5:0      RO      pool
LEND_POOL      21:16    RO      weight
=============  =======  ======  ==========================================================

A DESC_LO write goes to a single holding register, which has no reset and
keeps its value through both resets. A DESC_HI write to queue q writes the
holding register and the written data together as one 64-bit word into the
descriptor of queue q, so software writes DESC_LO and then DESC_HI of the same
queue. Reads of DESC_LO and DESC_HI return the stored descriptor.

SLOT[s] and SLOTB[s] read 0 for a slot that has held no queue since the core
reset, and read 0 without error for s from `SLOTS` to 63.

A write of any value to LEND[v] clears both counts. LEND_STATE and LEND_POOL
read 0 while CONTROL bit 1 is 0. While it is 1 the block serves one VF per
cycle in turn, so LEND_STATE[v] changes only after a turn of VF v and
LEND_POOL only after a sweep of all sixteen turns. An allowance takes its new
value in one write, with no steps in between. The fields, the classes and the
counting rules are given in the *Athabasca-HWS specification*, section Share
lending (final revision), and the cycle of each update and the bound within
which every field settles in its sections Turns and sweeps and Settling.

A scheduler tick is TICK + 1 cycles of `core_clk`, so the reset value gives
one tick every 1024 cycles. The use of the time slice and budget is given in
the specification, section Budgets.

The descriptor has this format. The block uses only the save index, and it
takes a queue's VF from the queue number, not from bits 51:48.

=======  ======================================
Bits     Field
=======  ======================================
39:0     ring base address
43:40    log2 of the ring size in KB
47:44    priority
51:48    VF
61:52    save index
63:62    reserved
=======  ======================================

Every queue that can be unmapped with a save must have a save index of its
own. The block does not check this.

Refusals
~~~~~~~~

A refused access completes with `apb_pslverr` high, has no effect, and reads
as 0.

* A SHARE write that would make the sum of the shares exceed `SLOTS`.
* A SLICE write with bits 15:0 equal to 0.
* A write to SLOT, SLOTB, LEND_STATE or LEND_POOL.
* Any access to an undecoded address.
* Any access during a core reset and for a short time after it, as given in
  Reset at the ports.

A write to STATUS is not refused. It clears the AXI error bit when bit 24 of
the written data is set and has no other effect. An AXI error in the cycle of
that write leaves the bit set.

Requests that meet
------------------

These are the outcomes where two requests can meet on one address or
resource. Cycle d is the cycle of a decision, and a doorbell taken at the
port in cycle t reaches the doorbell stage in cycle t + 1, or later if it
waits in the doorbell port.

Pointer bank, doorbell write against map read
   A map reads its queue's pointer in its decision cycle. Doorbell writes are
   posted in a four-entry write buffer per bank, and the map checks that
   buffer by address, so it returns the latest posted pointer. On a hit it
   takes the pointer from the buffer and makes no SRAM read. On a miss it
   reads the SRAM with priority at the bank. Posted writes reach the SRAM
   oldest first, in cycles in which neither a map read nor a table access uses
   the bank. `db_ready` falls only when a doorbell waits for a bank whose
   buffer is full. A candidate whose read would miss that full buffer is held
   for one cycle without a read, so the buffer drains.

Pointer carried by a map
   A map decided in cycle d carries the pointer of every doorbell to its queue
   taken at the port up to cycle d - 2. The decision is held while a doorbell
   for its queue still waits in the doorbell port, so this holds
   while `db_ready` is low too. A doorbell taken in cycle d - 1 or later finds
   the queue mapped and is sent on the update channel after the map beat. When
   the map channel is not back-pressured the map beat is first valid in cycle
   d + 2.

Two doorbells to one queue
   The pointers are stored in the order in which the doorbells were taken.
   A slot has one pending update, and a newer pointer replaces an older one
   that is still pending. The update channel holds two updates, the port
   register and one more. An update that has entered the channel is sent, so
   the pipe can take an older pointer of a queue just before the newer one.

APB pointer write against a doorbell to the same queue
   The order is free, and the pointer written last in the core is kept. An APB
   write replaces an older doorbell pointer still posted in the write buffer,
   a doorbell in the same cycle counts as the newer, and a WPTR read returns
   posted pointers. An APB write to WPTR neither marks the queue ready nor
   sends an update.

APB descriptor write against a map read of the same descriptor
   The order is free. A map carries either the old or the new descriptor,
   whole. A slot keeps the save index that its map read until the queue is
   mapped again.

Doorbell against the remap of its slot
   The doorbell stage looks its queue up in the slot table as it stands after
   the decision of the same cycle. If that decision unmaps the queue, no
   update is sent, the queue stays ready and it carries the new pointer in its
   next map. If that decision maps the queue, the update waits for the map
   beat. A doorbell's update arrives in the cycle after its doorbell stage,
   which is cycle t + 2 for a doorbell that did not wait. A slot whose update
   arrived in cycle d - 1 or earlier is no victim of the decision in cycle d
   while that update can still reach the pipe, and an update for the previous
   queue that arrives in cycle d is discarded. That queue was marked ready by the same doorbell, so it is
   mapped again with the new pointer.

Updates against a map to the same slot
   From the decision that remaps a slot until its map beat is taken, no update
   for that slot is sent. A slot with an update pending or waiting on the
   update channel is not remapped until the pipe has taken the update. An
   update is therefore never taken while a map to its slot waits, and it
   carries the queue of the last map to its slot and a pointer no older than
   that map's.

Idle report against a pointer update
   The block ignores an idle report for a slot while an update for the slot
   is pending in the block or waits in the update channel, and when an
   update for it is taken in the same cycle as the report. A doorbell that
   reaches a slot marked idle clears the idle flag, and it wins over a report
   for the same slot in the same cycle.

Idle report against a remap
   A decision clears the slot's idle flag. From the decision until the map
   beat is taken, including the cycle in which it is taken, idle reports for
   the slot are ignored. After that they refer to the new queue. A report for
   a slot that holds no queue is ignored.

Share write against decisions
   Each decision classifies the candidate's VF and the owners of the slots
   with the held counts of its own cycle and the shares as written up to the
   cycle before. A candidate whose VF lost a slot in the decision of the
   cycle before is classed with its held count after that loss. A raised
   share takes effect from the second decision after
   the write. With CONTROL bit 1 at 0, a lowered share takes nothing away at
   once. The VF's slots are taken from it as they go idle or over budget. A
   VF can therefore hold more slots than its share for a while after a share
   is lowered. With CONTROL bit 1 at 1, a VF below its share also takes
   running slots of a VF above its share, with a save, from its next
   decision.

Slice and tick writes against running slots
   A new time slice is used by every slot of that VF that is still
   switching, and by every later decision. A budget that has started to
   count is not changed. A TICK write leaves the current tick to end on the
   old period.

Slot read-back against a decision
   A SLOT or SLOTB read returns the entry as it stands before or after a
   decision of the same cycle, with all fields of one read from the same
   cycle. The save index in SLOTB follows one cycle after the rest of the
   entry. SLOT and SLOTB of one slot are two reads and may straddle a
   decision.

Scheduler enable against decisions
   Clearing CONTROL bit 0 stops decisions from the next cycle in which the
   core sees it. Doorbells, updates, idle reports and switches in progress
   go on.

Lend enable against decisions
   A decision in the cycle in which the core sees a write to CONTROL bit 1
   still uses the old setting. Clearing the bit leaves lent slots with their
   borrowers, and the decisions of the two cycles after the one in which
   the core sees the write can still lend a slot each. Setting it starts the
   turns with VF 0 in the cycle in which the core sees the write, and the
   allowances are set from the sweeps that follow, as given in the
   *Athabasca-HWS specification*, section Changes and resets.

Counter clear against a count
   A write to LEND[v] in the cycle in which one of its counters counts
   clears the counter, and that count is lost.

Save-area base against a switch
   A burst uses the base as it stands when its address is formed. Software
   changes SAVE_BASE only while no slot is switching.

Save and restore of one save index
   The read burst of a restore starts only after the write response of every
   earlier save to the same save index, so a restore always reads the last
   save of its queue.

Four streams at the staging buffer
   The staging buffer makes one access per cycle for four streams, taken in
   this order: save beats from the save channel, beats for the W channel,
   beats from the R channel and beats for the restore channel. Each stream
   waits in a FIFO of its own, sized as given in the specification, section
   World switch. The stream with the fewest entries left before it stalls is
   served. For a stream into the buffer these are the free entries of its
   FIFO, and for a stream out of it the entries held or on their way. A tie
   goes to the first stream after the one served last, counting on from the
   restore stream to the save stream, and a cycle without an access leaves the
   last one served as it was. For example, the W and restore channels are
   stalled until the buffer stops, with its last access for the W channel, and
   both are then ready in every cycle from the same cycle on. The restore
   stream wins the first tie, so while both have data in the buffer, the
   restore channel's first cycle without a beat comes exactly one cycle after
   the W channel's.
