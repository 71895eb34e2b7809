module pipe_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic [5:0]   dsp_slot,
  input  logic [9:0]   dsp_queue,
  input  logic [63:0]  dsp_desc,
  input  logic [31:0]  dsp_wptr,
  input  logic         dsp_save,
  input  logic         dsp_restore,
  input  logic         dsp_upd_valid,
  output logic         dsp_upd_ready,
  input  logic [5:0]   dsp_upd_slot,
  input  logic [9:0]   dsp_upd_queue,
  input  logic [31:0]  dsp_upd_wptr,
  output logic         dsp_idle_valid,
  output logic [5:0]   dsp_idle_slot,
  output logic         pipe_save_valid,
  input  logic         pipe_save_ready,
  output logic [5:0]   pipe_save_slot,
  output logic [127:0] pipe_save_data,
  output logic         pipe_save_last,
  input  logic         pipe_rest_valid,
  output logic         pipe_rest_ready,
  input  logic [5:0]   pipe_rest_slot,
  input  logic [127:0] pipe_rest_data,
  input  logic         pipe_rest_last
);

  import athabasca_tb_pkg::*;

  typedef struct {
    int slot;
    int queue;
    int unsigned epoch;
  } save_job_t;

  bit          occupied [MAX_SLOTS];
  int          slot_queue [MAX_SLOTS];
  int unsigned slot_count [MAX_SLOTS];
  int          restore_left [MAX_SLOTS];
  int unsigned restore_epoch [MAX_SLOTS];
  bit          save_outstanding [MAX_SLOTS];
  bit          idle_reported [MAX_SLOTS];
  int          budget_end [MAX_SLOTS];
  int          budget_slice [MAX_SLOTS];
  int          switch_end [MAX_SLOTS];
  int          budget_zero [MAX_SLOTS];
  int          idle_report_cycle [MAX_SLOTS];
  int          update_cycle [MAX_SLOTS];
  int          work_timer [MAX_SLOTS];
  int          finish_at [MAX_SLOTS];

  save_job_t save_jobs [$];
  int restore_order [$];

  // {save, restore} of every map that gave the sequencer a job, in map order
  logic [1:0] job_kinds [$];
  int save_beat;
  int idle_pointer;
  int ready_hold;
  bit hold_applied;
  bit save_taken;
  bit misordered;
  int misordered_beats;
  int valid_run_start;
  int present_cycle;
  int last_backpressure;
  int last_victim;
  int last_owner;
  int last_candidate_vf;
  int present_run_start;

  logic [5:0]  held_map_slot;
  logic [9:0]  held_map_queue;
  logic [63:0] held_map_desc;
  logic [31:0] held_map_wptr;
  logic [1:0]  held_map_flags;
  bit          update_waiting;
  logic [47:0] held_update;
  bit          restore_waiting;
  logic [134:0] held_restore;

  function automatic void clear_slots();
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      occupied[slot] = 0;
      slot_queue[slot] = -1;
      slot_count[slot] = 0;
      restore_left[slot] = 0;
      restore_epoch[slot] = 0;
      save_outstanding[slot] = 0;
      idle_reported[slot] = 0;
      budget_end[slot] = 0;
      budget_slice[slot] = 0;
      switch_end[slot] = 0;
      budget_zero[slot] = -1;
      idle_report_cycle[slot] = 0;
      update_cycle[slot] = 0;
      work_timer[slot] = 0;
      finish_at[slot] = -1;
    end
    save_jobs.delete();
    restore_order.delete();
    job_kinds.delete();
    save_beat = 0;
    idle_pointer = 0;
    ready_hold = 0;
    hold_applied = 0;
    save_taken = 0;
    misordered = 0;
    misordered_beats = 0;
    valid_run_start = 0;
    present_cycle = 0;
    last_backpressure = 0;
    last_victim = -1;
    last_owner = -1;
    last_candidate_vf = -1;
    present_run_start = 0;
    update_waiting = 0;
    restore_waiting = 0;
    map_waiting = 0;
    pipe_save_beats_in_context = 0;
  endfunction

  function automatic void drop_outputs();
    dsp_ready = 0;
    dsp_upd_ready = 0;
    dsp_idle_valid = 0;
    dsp_idle_slot = '0;
    pipe_save_valid = 0;
    pipe_save_slot = '0;
    pipe_save_data = '0;
    pipe_save_last = 0;
    pipe_rest_ready = 0;
  endfunction

  initial begin
    drop_outputs();
    clear_slots();
  end

  function automatic bit running(int slot);
    return occupied[slot] && restore_left[slot] == 0 && !save_outstanding[slot];
  endfunction

  function automatic bit idle_now(int slot);
    return running(slot) && consumed[slot_queue[slot]] == slot_count[slot];
  endfunction

  function automatic bit busy();
    for (int slot = 0; slot < MAX_SLOTS; slot++) if (restore_left[slot] > 0) return 1;
    return save_jobs.size() > 0;
  endfunction

  function automatic int free_slots();
    int count;
    count = 0;
    for (int slot = 0; slot < slots; slot++) if (!occupied[slot]) count++;
    return count;
  endfunction

  // the budget is the slice at the end of the switch, or at the decision if it was lower then
  function automatic void end_switch(int slot);
    int slice;
    slice = budget_slice[slot];
    if (slice_floor[vf_of(slot_queue[slot])] < slice) slice = slice_floor[vf_of(slot_queue[slot])];
    switch_end[slot] = cycle;
    budget_end[slot] = cycle + budget_cycles(slice);
    budget_zero[slot] = budget_change_cycle < cycle - 2 ? cycle + slice_floor[vf_of(slot_queue[slot])] * (tick_floor + 1) + 10
                                                        : -1;
  endfunction

  // a slice or tick write leaves the running budgets unknown
  function automatic void forget_budgets();
    for (int slot = 0; slot < MAX_SLOTS; slot++) budget_zero[slot] = -1;
  endfunction

  // the block has surely seen this slot idle, with nothing that could clear the flag since
  function automatic bit surely_idle(int slot, int since);
    int queue;
    if (!occupied[slot] || !idle_reported[slot]) return 0;
    queue = slot_queue[slot];
    return idle_report_cycle[slot] <= since && last_doorbell_cycle[queue] < idle_report_cycle[slot] - 10 &&
           slot_count[slot] == latest_count[queue];
  endfunction

  // the block passes over a slot while its update waits on the update channel, and that update can be taken
  // between the decision and the map, so a slot with an update taken since the earliest decision is left out
  function automatic bit surely_over(int slot, int since);
    int queue;
    if (!occupied[slot] || !running(slot) || budget_zero[slot] < 0) return 0;
    queue = slot_queue[slot];
    return budget_zero[slot] <= since && last_doorbell_cycle[queue] < since - 10 && update_cycle[slot] < since - 2 &&
           slot_count[slot] == latest_count[queue];
  endfunction

  // the owners whose standing the last decision changed are left out, since the block's flags lag by one
  function automatic bit open_to(int slot, int vf, bit below, bit over_group);
    int owner;
    owner = vf_of(slot_queue[slot]);
    if (!below) return owner == vf;
    if (!over_group) return 1;
    return owner != last_owner && owner != last_candidate_vf && vf_count[owner] > share[owner];
  endfunction

  // idle slots come before over-budget ones, and each group is searched from just after the last victim
  function automatic void check_group_order(int slot, int queue, bit save);
    int vf;
    bit below;
    int since;
    if (!shares_stable || last_victim < 0 || !occupied[slot]) return;
    vf = vf_of(queue);
    below = vf_count[vf] < share[vf];
    since = present_run_start - 12;
    if (save)
      for (int other = 0; other < slots; other++)
        if (open_to(other, vf, below, 0) && surely_idle(other, since))
          fail($sformatf("slot %0d taken with a save while slot %0d was idle", slot, other));
    for (int step = 1; step < slots; step++) begin
      int other;
      other = (last_victim + step) % slots;
      if (other == slot) break;
      if (!save && open_to(other, vf, below, 0) && surely_idle(other, since))
        fail($sformatf("idle slot %0d taken, but idle slot %0d follows the last victim, slot %0d", slot, other,
                       last_victim));
      if (save && open_to(other, vf, below, 1) && surely_over(other, since))
        fail($sformatf("over-budget slot %0d taken, but over-budget slot %0d follows the last victim, slot %0d", slot,
                       other, last_victim));
    end
  endfunction

  // a shorter tick can bring every counting budget to 0 early, so none is held to its old bound
  function automatic void shorten_budgets();
    for (int slot = 0; slot < MAX_SLOTS; slot++) if (budget_end[slot] > cycle) budget_end[slot] = cycle;
  endfunction

  function automatic void check_pointer(string channel, int queue, logic [31:0] value);
    if (wptr_queue(value) != queue)
      fail($sformatf("%s for queue %0d carries the write pointer of queue %0d", channel, queue, wptr_queue(value)));
    if (wptr_count(value) > latest_count[queue])
      fail($sformatf("%s for queue %0d carries count %0d, but the latest doorbell wrote %0d", channel, queue,
                     wptr_count(value), latest_count[queue]));
    if (wptr_count(value) < max_seen[queue])
      fail($sformatf("%s for queue %0d went back from count %0d to %0d", channel, queue, max_seen[queue],
                     wptr_count(value)));
    max_seen[queue] = wptr_count(value);
  endfunction

  // a map is on the port for the first cycle
  function automatic void map_presented();
    int queue;
    int slot;
    queue = int'(dsp_queue);
    slot = int'(dsp_slot);
    maps_presented++;
    maps_presented_bank[queue % 4]++;
    if (maps_presented > gap_from && int'(cycle - last_present_cycle) > longest_gap)
      longest_gap = int'(cycle - last_present_cycle);
    last_present_cycle = cycle;
    if (dsp_save || dsp_restore) last_job_map_cycle = cycle;
    if (!ready_expected[queue] && last_doorbell_cycle[queue] < race_from[queue])
      fail($sformatf("map of queue %0d, which had no doorbell or save since its last map", queue));
    if (wptr_count(dsp_wptr) < count_taken_by(queue, valid_run_start - 4))
      fail($sformatf("map of queue %0d carries count %0d, older than a doorbell taken by cycle %0d (count %0d)",
                     queue, wptr_count(dsp_wptr), valid_run_start - 4, count_taken_by(queue, valid_run_start - 4)));
    present_run_start = valid_run_start;
    if (fairness_check) check_fairness(queue);
    passed_by[queue] = '0;
    ready_expected[queue] = 0;
    race_from[queue] = valid_run_start - 4;
    clear_update_waits(slot, -1, 0);
    if (slot < MAX_SLOTS) budget_slice[slot] = slice_floor[vf_of(queue)];
    if (slot < slots && occupied[slot] && dsp_save) ready_expected[slot_queue[slot]] = 1;
    if (probe_waiting[queue]) begin
      int latency;
      latency = int'(cycle - probe_accept[queue]);
      probe_waiting[queue] = 0;
      probe_count++;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("doorbell to idle queue %0d reached dsp_valid after %0d cycles", queue, latency));
    end
  endfunction

  // the pipe holds a map that replaces a running queue, and lets that queue run dry meanwhile
  function automatic void hold_preempting_map();
    int slot;
    slot = int'(dsp_slot);
    hold_applied = 1;
    if (preempt_hold > 0 && slot < slots && occupied[slot] && running(slot)) begin
      ready_hold = preempt_hold;
      finish_at[slot] = cycle + random_below(preempt_hold + 2);
    end
  endfunction

  // each VF picks its queues round-robin, so no queue passes a waiting queue of its VF twice
  function automatic void check_fairness(int queue);
    int vf;
    vf = vf_of(queue);
    for (int index = 0; index < 64; index++) begin
      int other;
      other = vf * 64 + index;
      if (other == queue || !ready_expected[other] || held_slot[other] >= 0 || ctx_saved[other] ||
          cycle - waiting_since[other] < 8) continue;
      if (passed_by[other][queue % 64])
        fail($sformatf("queue %0d mapped twice while queue %0d of its VF waited since cycle %0d", queue, other,
                       waiting_since[other]));
      passed_by[other][queue % 64] = 1'b1;
    end
    if (dsp_save || dsp_restore) fail("a save or restore in a run that needs none for its round-robin check");
  endfunction

  // the victim search runs from one pointer just after the last victim, so the first free slot past it wins
  function automatic void check_free_order(int slot);
    int expected;
    if (occupied[slot] || last_victim < 0) return;
    expected = -1;
    for (int step = 1; step <= slots && expected < 0; step++)
      if (!occupied[(last_victim + step) % slots]) expected = (last_victim + step) % slots;
    if (slot != expected)
      fail($sformatf("free slot %0d taken, but free slot %0d follows the last victim, slot %0d", slot, expected,
                     last_victim));
  endfunction

  function automatic void check_victim(int slot, int queue, bit save);
    int vf;
    int owner;
    vf = vf_of(queue);
    check_free_order(slot);
    check_group_order(slot, queue, save);
    if (!shares_stable) return;
    if (vf_count[vf] < share[vf]) begin
      if (occupied[slot] && free_slots() > 0)
        fail($sformatf("VF %0d below its share took occupied slot %0d while %0d slots were free", vf, slot,
                       free_slots()));
      if (occupied[slot] && save) begin
        owner = vf_of(slot_queue[slot]);
        if (vf_count[owner] <= share[owner])
          fail($sformatf("VF %0d below its share took over-budget slot %0d from VF %0d, which is not above its share",
                         vf, slot, owner));
      end
    end else begin
      if (!occupied[slot] || vf_of(slot_queue[slot]) != vf)
        fail($sformatf("VF %0d at its share of %0d was given slot %0d, which is not its own", vf, share[vf], slot));
    end
  endfunction

  function automatic string slot_state(int slot);
    return $sformatf("slot %0d: queue %0d, pointer count %0d, %0s%0s%0s%0s", slot, slot_queue[slot], slot_count[slot],
                     occupied[slot] ? "occupied" : "free", restore_left[slot] > 0 ? ", waiting for restore" : "",
                     save_outstanding[slot] ? ", saving" : "", idle_reported[slot] ? ", reported idle" : "");
  endfunction

  function automatic void map_accepted();
    int slot;
    int queue;
    int vf;
    slot = int'(dsp_slot);
    queue = int'(dsp_queue);
    vf = vf_of(queue);
    maps_accepted++;
    if (trace)
      note($sformatf("map slot %0d queue %0d count %0d save %0d restore %0d (was %0s), presented %0d", slot, queue,
                     wptr_count(dsp_wptr), dsp_save, dsp_restore, occupied[slot] ? $sformatf("queue %0d", slot_queue[slot])
                     : "free", present_cycle));
    if (slot >= slots) fail($sformatf("map to slot %0d, but the block has %0d slots", slot, slots));
    if (dsp_save || dsp_restore) job_kinds.push_back({dsp_save, dsp_restore});
    if (!descriptor_set[queue] && !any_descriptor)
      fail($sformatf("map of queue %0d, whose descriptor was never written", queue));
    if (descriptor_set[queue] && dsp_desc != descriptor[queue] &&
        !(cycle < descriptor_settle[queue] && dsp_desc == descriptor_old[queue]))
      fail($sformatf("map of queue %0d carries descriptor %016h, programmed %016h", queue, dsp_desc,
                     descriptor[queue]));
    check_pointer("map", queue, dsp_wptr);
    if (held_slot[queue] >= 0)
      fail($sformatf("queue %0d mapped to slot %0d while slot %0d still holds it", queue, slot, held_slot[queue]));
    if (dsp_restore != ctx_saved[queue])
      fail($sformatf("map of queue %0d has dsp_restore=%0d, but its context is %s", queue, dsp_restore,
                     ctx_saved[queue] ? "saved" : "not saved"));
    if (restore_left[slot] > 0 || save_outstanding[slot])
      fail($sformatf("slot %0d chosen again while its previous switch is still in progress", slot));
    if (dsp_save && !occupied[slot]) fail($sformatf("map to empty slot %0d asks for a save", slot));
    if (dsp_save && present_cycle < budget_end[slot])
      fail($sformatf("slot %0d saved %0d cycles after its switch ended, before its budget could run out", slot,
                     present_cycle - switch_end[slot]));
    if (!dsp_save && occupied[slot]) begin
      if (!idle_now(slot))
        fail($sformatf("slot %0d unmapped without a save while queue %0d still had work", slot, slot_queue[slot]));
      if (!idle_reported[slot])
        fail($sformatf("slot %0d unmapped without a save before the pipe reported it idle", slot));
    end
    check_victim(slot, queue, dsp_save);

    last_victim = slot;
    last_owner = occupied[slot] ? vf_of(slot_queue[slot]) : -1;
    last_candidate_vf = vf;
    if (occupied[slot]) begin
      int old;
      old = slot_queue[slot];
      held_slot[old] = -1;
      if (ready_expected[old]) begin
        waiting_since[old] = cycle;
        passed_by[old] = '0;
      end
      vf_count[vf_of(old)]--;
      if (vf_of(old) != vf && shares_stable && vf_count[vf_of(old)] <= share[vf_of(old)])
        share_settled[vf_of(old)] = 1;
      if (dsp_save) begin
        save_job_t job;
        epoch_counter++;
        job.slot = slot;
        job.queue = old;
        job.epoch = epoch_counter;
        save_jobs.push_back(job);
        save_outstanding[slot] = 1;
        ctx_saved[old] = 1;
        saved_epoch[old] = epoch_counter;
        saves_unwritten[old]++;
      end
    end
    occupied[slot] = 1;
    slot_queue[slot] = queue;
    slot_count[slot] = wptr_count(dsp_wptr);
    held_slot[queue] = slot;
    maps_seen[queue]++;
    vf_count[vf]++;
    if (vf_count[vf] <= share[vf]) begin
      if (shares_stable) share_settled[vf] = 1;
    end else if (share_settled[vf])
      fail($sformatf("VF %0d holds %0d slots, above its share of %0d", vf, vf_count[vf], share[vf]));
    restore_left[slot] = dsp_restore ? BEATS : 0;
    if (dsp_restore) restore_order.push_back(slot);
    restore_epoch[slot] = saved_epoch[queue];
    ctx_saved[queue] = 0;
    idle_reported[slot] = 0;
    finish_at[slot] = -1;
    work_timer[slot] = work_period;
    if (!dsp_save && !dsp_restore) end_switch(slot);
  endfunction

  function automatic void update_accepted();
    int slot;
    int queue;
    slot = int'(dsp_upd_slot);
    queue = int'(dsp_upd_queue);
    updates_accepted++;
    if (trace) note($sformatf("update slot %0d queue %0d count %0d", slot, queue, wptr_count(dsp_upd_wptr)));
    if (slot >= slots) fail($sformatf("update to slot %0d, but the block has %0d slots", slot, slots));
    if (wptr_queue(dsp_upd_wptr) != queue)
      fail($sformatf("update for queue %0d carries the write pointer of queue %0d", queue, wptr_queue(dsp_upd_wptr)));
    if (wptr_count(dsp_upd_wptr) > latest_count[queue])
      fail($sformatf("update for queue %0d carries count %0d, never rung", queue, wptr_count(dsp_upd_wptr)));
    if (dsp_valid && int'(dsp_slot) == slot)
      fail($sformatf("update for queue %0d taken while a map to slot %0d waits", queue, slot));
    if (!occupied[slot] || slot_queue[slot] != queue)
      fail($sformatf("update for queue %0d to slot %0d, whose last map was for queue %0d", queue, slot,
                     slot_queue[slot]));
    check_pointer("update", queue, dsp_upd_wptr);
    slot_count[slot] = wptr_count(dsp_upd_wptr);
    update_cycle[slot] = cycle;
    clear_update_waits(slot, queue, wptr_count(dsp_upd_wptr));
    idle_reported[slot] = 0;
  endfunction

  function automatic void save_beat_taken();
    pipe_save_beats_in_context = save_beat + 1;
    save_beat++;
    if (save_beat == BEATS) begin
      save_job_t job;
      job = save_jobs.pop_front();
      save_beat = 0;
      pipe_save_beats_in_context = 0;
      save_outstanding[job.slot] = 0;
      saves_done++;
      if (trace) note($sformatf("save of queue %0d from slot %0d taken, consumed %0d", job.queue, job.slot, consumed[job.queue]));
      if (restore_left[job.slot] == 0) end_switch(job.slot);
    end
  endfunction

  function automatic void restore_beat_taken();
    int slot;
    int beat;
    slot = int'(pipe_rest_slot);
    if (slot >= slots || !occupied[slot] || restore_left[slot] == 0)
      fail($sformatf("restore beat for slot %0d, which waits for no restore", slot));
    if (save_outstanding[slot])
      fail($sformatf("restore beat for slot %0d before the pipe gave up all save beats of the slot", slot));
    if (restore_order[0] != slot)
      fail($sformatf("restore beat for slot %0d while the restore of slot %0d, mapped earlier, is not complete",
                     slot, restore_order[0]));
    beat = BEATS - restore_left[slot];
    if (pipe_rest_data != context_beat(slot_queue[slot], restore_epoch[slot], beat))
      fail($sformatf("restore beat %0d of queue %0d in slot %0d differs from its last save", beat, slot_queue[slot],
                     slot));
    if (pipe_rest_last != (beat == BEATS - 1))
      fail($sformatf("pipe_rest_last=%0d on restore beat %0d of slot %0d", pipe_rest_last, beat, slot));
    restore_left[slot]--;
    if (restore_left[slot] == 0) begin
      void'(restore_order.pop_front());
      restores_done++;
      if (trace) note($sformatf("restore of queue %0d into slot %0d taken, consumed %0d", slot_queue[slot], slot, consumed[slot_queue[slot]]));
      if (!save_outstanding[slot]) end_switch(slot);
    end
  endfunction

  // with the map and update channels free, every slot's pending update leaves within one round of the slots
  function automatic void check_update_waits();
    for (int index = update_waits.size() - 1; index >= 0; index--) begin
      update_wait_t entry;
      entry = update_waits[index];
      if (held_slot[entry.queue] != entry.slot || last_backpressure >= entry.cycle) update_waits.delete(index);
      else if (cycle > entry.cycle + 2 * slots + 16)
        fail($sformatf("doorbell to queue %0d in slot %0d at cycle %0d sent no update to the pipe", entry.queue,
                       entry.slot, entry.cycle));
    end
  endfunction

  function automatic void clear_update_waits(int slot, int queue, int unsigned count);
    for (int index = update_waits.size() - 1; index >= 0; index--)
      if (update_waits[index].slot == slot && (queue < 0 || (update_waits[index].queue == queue &&
                                                               update_waits[index].count <= count)))
        update_waits.delete(index);
  endfunction

  function automatic void check_held_outputs();
    if (map_waiting && (!dsp_valid || dsp_slot != held_map_slot || dsp_queue != held_map_queue ||
                        dsp_desc != held_map_desc || dsp_wptr != held_map_wptr ||
                        {dsp_save, dsp_restore} != held_map_flags))
      fail("map channel changed or dropped a beat before dsp_ready");
    if (update_waiting && (!dsp_upd_valid || {dsp_upd_slot, dsp_upd_queue, dsp_upd_wptr} != held_update))
      fail("update channel changed or dropped a beat before dsp_upd_ready");
    if (restore_waiting && (!pipe_rest_valid ||
                            {pipe_rest_slot, pipe_rest_data, pipe_rest_last} != held_restore))
      fail("restore channel changed or dropped a beat before pipe_rest_ready");
  endfunction

  function automatic void run_work();
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      int queue;
      if (!occupied[slot]) continue;
      queue = slot_queue[slot];
      if (finish_at[slot] >= 0 && cycle >= finish_at[slot]) begin
        finish_at[slot] = -1;
        if (running(slot)) consumed[queue] = slot_count[slot];
      end
      if (finish_request[queue]) begin
        finish_request[queue] = 0;
        if (running(slot)) consumed[queue] = slot_count[slot];
      end
      if (!running(slot) || hold_work[queue] || consumed[queue] >= slot_count[slot]) continue;
      work_timer[slot]--;
      if (work_timer[slot] <= 0) begin
        consumed[queue]++;
        work_timer[slot] = 1 + random_below(2 * work_period);
      end
    end
  endfunction

  always @(negedge rst_n) begin
    drop_outputs();
    clear_slots();
  end

  always @(posedge clk) begin
    if (rst_n) begin
      check_held_outputs();
      if (dsp_valid && !map_waiting) begin
        present_cycle = cycle;
        map_presented();
      end
      if (dsp_idle_valid) begin
        if (trace) note($sformatf("idle report slot %0d", dsp_idle_slot));
        idle_reported[int'(dsp_idle_slot)] = idle_now(int'(dsp_idle_slot));
        idle_report_cycle[int'(dsp_idle_slot)] = cycle;
        idle_reports++;
      end
      if (dsp_upd_valid && dsp_upd_ready) update_accepted();
      if (dsp_valid && dsp_ready) begin
        map_accepted();
        hold_applied = 0;
      end
      save_taken = pipe_save_valid && pipe_save_ready;
      if (save_taken && misordered) begin
        misordered_beats++;
        if (misordered_beats > 2)
          fail($sformatf("%0d save beats of slot %0d taken ahead of the older save of slot %0d", misordered_beats,
                         save_jobs[1].slot, save_jobs[0].slot));
      end else if (save_taken) begin
        save_beat_taken();
      end
      if (misordered && pipe_save_valid && !pipe_save_ready) misorder_stall++;
      if (pipe_rest_valid && pipe_rest_ready) restore_beat_taken();
      if (!dsp_valid) valid_run_start = cycle + 1;
      map_waiting = dsp_valid && !dsp_ready;
      held_map_slot = dsp_slot;
      held_map_queue = dsp_queue;
      held_map_desc = dsp_desc;
      held_map_wptr = dsp_wptr;
      held_map_flags = {dsp_save, dsp_restore};
      update_waiting = dsp_upd_valid && !dsp_upd_ready;
      held_update = {dsp_upd_slot, dsp_upd_queue, dsp_upd_wptr};
      restore_waiting = pipe_rest_valid && !pipe_rest_ready;
      held_restore = {pipe_rest_slot, pipe_rest_data, pipe_rest_last};
      if (ready_hold > 0) ready_hold--;
      check_update_waits();
      run_work();
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      drop_outputs();
    end else begin
      if (dsp_valid && !hold_applied) hold_preempting_map();
      dsp_ready = ready_hold == 0 && chance(map_ready_percent);
      dsp_upd_ready = chance(update_ready_percent);
      if (!dsp_ready || !dsp_upd_ready) last_backpressure = cycle;
      pipe_rest_ready = chance(restore_ready_percent);

      dsp_idle_valid = 0;

      // a report about the old queue in the very cycle its slot's new map is taken
      if (idle_at_accept && dsp_valid && dsp_ready && int'(dsp_slot) < MAX_SLOTS && idle_now(int'(dsp_slot))) begin
        dsp_idle_valid = 1;
        dsp_idle_slot = dsp_slot;
      end
      for (int step = 0; step < MAX_SLOTS && !dsp_idle_valid; step++) begin
        int slot;
        slot = (idle_pointer + step) % MAX_SLOTS;
        if (idle_now(slot) && !idle_reported[slot]) begin
          dsp_idle_valid = 1;
          dsp_idle_slot = 6'(slot);
          idle_pointer = slot + 1;
          break;
        end
      end

      // a pipe that breaks its save order: the younger save is offered first and the port must stall on it
      if (misorder_saves && (misordered || (save_beat == 0 && !(pipe_save_valid && !save_taken) &&
                                           save_jobs.size() >= 2))) begin
        misordered = 1;
        pipe_save_valid = 1;
        pipe_save_slot = 6'(save_jobs[1].slot);
        pipe_save_data = context_beat(save_jobs[1].queue, save_jobs[1].epoch, misordered_beats);
        pipe_save_last = 0;
      end else if (misorder_saves && save_beat == 0 && !(pipe_save_valid && !save_taken)) begin
        pipe_save_valid = 0;
      end else if (save_jobs.size() > 0 && ((pipe_save_valid && !save_taken) || !chance(save_gap_percent))) begin
        pipe_save_valid = 1;
        pipe_save_slot = 6'(save_jobs[0].slot);
        pipe_save_data = context_beat(save_jobs[0].queue, save_jobs[0].epoch, save_beat);
        pipe_save_last = save_beat == BEATS - 1;
      end else begin
        pipe_save_valid = 0;
      end
    end
  end

endmodule
