package athabasca_tb_pkg;

  localparam int QUEUES = 1024;
  localparam int VFS = 16;
  localparam int MAX_SLOTS = 64;
  localparam int BEATS = 64;
  localparam int LATENCY_BOUND = 9;
  localparam int SWITCH_BOUND = 320;
  localparam int MEMORY_LATENCY = 20;

  // valid and ready outputs may still be high on this many edges after a reset pin falls
  localparam int RESET_EDGES = 4;

  // doorbells remembered per queue for the pointer a map must carry
  localparam int HISTORY = 8;

  // register map
  localparam logic [15:0] WPTR_BASE = 16'h2000;
  localparam logic [15:0] SHARE_BASE = 16'h3000;
  localparam logic [15:0] SLICE_BASE = 16'h3040;
  localparam logic [15:0] SLOT_BASE = 16'h3100;
  localparam logic [15:0] SLOTB_BASE = 16'h3200;
  localparam logic [15:0] CONTROL = 16'h3300;
  localparam logic [15:0] TICK = 16'h3304;
  localparam logic [15:0] SAVE_BASE_LO = 16'h3308;
  localparam logic [15:0] SAVE_BASE_HI = 16'h330C;
  localparam logic [15:0] STATUS = 16'h3310;

  localparam int SLICE_RESET = 16;
  localparam int TICK_RESET = 1023;

  function automatic logic [15:0] desc_lo_address(int queue);
    return 16'(queue * 8);
  endfunction

  function automatic logic [15:0] desc_hi_address(int queue);
    return 16'(queue * 8 + 4);
  endfunction

  function automatic logic [15:0] wptr_address(int queue);
    return 16'(WPTR_BASE + queue * 4);
  endfunction

  function automatic logic [15:0] share_address(int vf);
    return 16'(SHARE_BASE + vf * 4);
  endfunction

  function automatic logic [15:0] slice_address(int vf);
    return 16'(SLICE_BASE + vf * 4);
  endfunction

  function automatic logic [15:0] slot_address(int slot);
    return 16'(SLOT_BASE + slot * 4);
  endfunction

  function automatic logic [15:0] slotb_address(int slot);
    return 16'(SLOTB_BASE + slot * 4);
  endfunction

  // run state
  int cycle;
  int slots;
  bit checks_on;
  bit failed;
  bit trace;
  string test_name;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    failed = 1;
    $finish(0);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // stimulus random numbers
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100) return 1;
    if (percent <= 0) return 0;
    return random_below(100) < percent;
  endfunction

  // hashing for pipe state and descriptors
  function automatic logic [31:0] mix32(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [127:0] context_beat(int queue, int unsigned epoch, int beat);
    logic [127:0] value;
    logic [31:0] key;
    key = mix32(32'(queue) * 32'h9E37_79B1 ^ epoch);
    for (int word = 0; word < 4; word++) begin
      value[word*32 +: 32] = mix32(key ^ 32'(beat * 4 + word) * 32'h27D4_EB2F);
    end
    return value;
  endfunction

  // write pointers carry their queue in bits 31:22 and a work count in bits 21:0
  function automatic logic [31:0] wptr_value(int queue, int unsigned count);
    return {10'(queue), 22'(count)};
  endfunction

  function automatic int unsigned wptr_count(logic [31:0] value);
    return int'(value[21:0]);
  endfunction

  function automatic int wptr_queue(logic [31:0] value);
    return int'(value[31:22]);
  endfunction

  function automatic int vf_of(int queue);
    return queue / 64;
  endfunction

  // save index: an odd multiplier keeps it a permutation of the queue number
  function automatic int save_index(int queue);
    return (queue * 389 + 123) % QUEUES;
  endfunction

  int queue_of_index [QUEUES];

  function automatic logic [63:0] make_descriptor(int queue, int version);
    logic [39:0] ring_base;
    logic [31:0] hash;
    hash = mix32(32'(queue * 7919 + version * 104729));
    ring_base = {hash[27:0], 12'h000};
    return {2'b00, 10'(save_index(queue)), 4'(vf_of(queue)), hash[31:28], 4'(version % 8 + 1), ring_base};
  endfunction

  // host side, per queue
  int unsigned issued_count [QUEUES];
  int unsigned latest_count [QUEUES];
  int last_doorbell_cycle [QUEUES];
  int history_cycle [QUEUES][HISTORY];
  int unsigned history_count [QUEUES][HISTORY];
  int history_next [QUEUES];

  // a map must follow a doorbell or a save of its queue
  bit ready_expected [QUEUES];
  int race_from [QUEUES];

  // queues of one VF passed by another queue of it while they waited, for the round-robin check
  int waiting_since [QUEUES];
  logic [63:0] passed_by [QUEUES];

  // pipe side, per queue
  int unsigned consumed [QUEUES];
  int unsigned max_seen [QUEUES];
  int held_slot [QUEUES];
  bit ctx_saved [QUEUES];
  int unsigned saved_epoch [QUEUES];
  int saves_unwritten [QUEUES];
  int maps_seen [QUEUES];
  bit hold_work [QUEUES];
  bit finish_request [QUEUES];
  int unsigned epoch_counter;

  // descriptors as programmed
  logic [63:0] descriptor [QUEUES];
  logic [63:0] descriptor_old [QUEUES];
  bit descriptor_set [QUEUES];
  int descriptor_settle [QUEUES];

  // latency probes
  bit probe_armed [QUEUES];
  bit probe_waiting [QUEUES];
  int probe_accept [QUEUES];
  int worst_latency;
  int probe_count;

  // shares and budgets as programmed
  int share [VFS];
  bit share_settled [VFS];
  bit shares_stable;
  int vf_count [VFS];
  int slice_floor [VFS];
  int tick_floor;
  int budget_change_cycle;
  logic [39:0] save_base;

  // knobs of the neighbour models
  int map_ready_percent;
  int update_ready_percent;
  int restore_ready_percent;
  int save_gap_percent;
  int work_period;
  int preempt_hold;
  bit idle_at_accept;
  bit misorder_saves;
  int misorder_stall;
  bit fairness_check;
  bit any_descriptor;
  int doorbell_gap_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int ar_ready_percent;
  int b_gap_percent;
  int r_gap_percent;
  bit memory_stall;
  int bresp_errors_pending;
  int rresp_errors_pending;
  int error_responses_open;

  // statistics
  int maps_presented;
  int maps_accepted;
  int maps_presented_bank [4];
  int last_job_map_cycle;
  int updates_accepted;
  int idle_reports;
  int doorbells_accepted;
  int doorbell_stalls;
  int saves_done;
  int restores_done;
  int axi_writes;
  int axi_reads;
  int axi_w_beats_in_burst;
  int axi_r_beats_owed;
  int pipe_save_beats_in_context;
  bit map_waiting;
  int gap_from;
  int longest_gap;
  int last_present_cycle;

  typedef struct {
    int queue;
    int unsigned count;
  } doorbell_t;

  // a doorbell to a queue that the pipe holds owes the pipe an update
  typedef struct {
    int queue;
    int unsigned count;
    int cycle;
    int slot;
  } update_wait_t;

  update_wait_t update_waits [$];

  doorbell_t doorbell_fifo [$];
  bit doorbell_busy;

  function automatic void clear_queue_state();
    for (int queue = 0; queue < QUEUES; queue++) begin
      ready_expected[queue] = 0;
      race_from[queue] = -1000;
      max_seen[queue] = 0;
      held_slot[queue] = -1;
      ctx_saved[queue] = 0;
      saves_unwritten[queue] = 0;
      probe_armed[queue] = 0;
      probe_waiting[queue] = 0;
      history_next[queue] = 0;
      update_waits.delete();
      waiting_since[queue] = 0;
      passed_by[queue] = '0;
      for (int entry = 0; entry < HISTORY; entry++) begin
        history_cycle[queue][entry] = -1000;
        history_count[queue][entry] = 0;
      end
    end
    for (int vf = 0; vf < VFS; vf++) begin
      vf_count[vf] = 0;
      share[vf] = 0;
      share_settled[vf] = 1;
      slice_floor[vf] = SLICE_RESET;
    end
    tick_floor = TICK_RESET;
    budget_change_cycle = cycle;
    shares_stable = 1;
  endfunction

  function automatic void default_knobs();
    map_ready_percent = 100;
    update_ready_percent = 100;
    restore_ready_percent = 100;
    save_gap_percent = 0;
    work_period = 4;
    preempt_hold = 0;
    idle_at_accept = 0;
    misorder_saves = 0;
    fairness_check = 0;
    any_descriptor = 0;
    doorbell_gap_percent = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_gap_percent = 0;
    r_gap_percent = 0;
    memory_stall = 0;
  endfunction

  function automatic void init_state(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0) random_state = 1;
    cycle = 0;
    slots = MAX_SLOTS;
    checks_on = 0;
    failed = 0;
    epoch_counter = 1;
    worst_latency = 0;
    probe_count = 0;
    save_base = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_of_index[save_index(queue)] = queue;
      issued_count[queue] = 0;
      latest_count[queue] = 0;
      last_doorbell_cycle[queue] = -1000;
      consumed[queue] = 0;
      saved_epoch[queue] = 0;
      maps_seen[queue] = 0;
      hold_work[queue] = 0;
      finish_request[queue] = 0;
      descriptor[queue] = '0;
      descriptor_old[queue] = '0;
      descriptor_set[queue] = 0;
      descriptor_settle[queue] = 0;
    end
    clear_queue_state();
    default_knobs();
    misorder_stall = 0;
    bresp_errors_pending = 0;
    rresp_errors_pending = 0;
    error_responses_open = 0;
    maps_presented = 0;
    maps_accepted = 0;
    for (int bank = 0; bank < 4; bank++) maps_presented_bank[bank] = 0;
    last_job_map_cycle = 0;
    updates_accepted = 0;
    idle_reports = 0;
    doorbells_accepted = 0;
    doorbell_stalls = 0;
    saves_done = 0;
    restores_done = 0;
    axi_writes = 0;
    axi_reads = 0;
    axi_w_beats_in_burst = 0;
    axi_r_beats_owed = 0;
    pipe_save_beats_in_context = 0;
    map_waiting = 0;
    gap_from = 0;
    longest_gap = 0;
    last_present_cycle = 0;
    doorbell_fifo.delete();
    doorbell_busy = 0;
  endfunction

  function automatic void expect_update(int queue, int unsigned count);
    update_wait_t wait_entry;
    if (held_slot[queue] < 0) return;
    wait_entry.queue = queue;
    wait_entry.count = count;
    wait_entry.cycle = cycle;
    wait_entry.slot = held_slot[queue];
    update_waits.push_back(wait_entry);
  endfunction

  function automatic void record_doorbell(int queue, int unsigned count);
    history_cycle[queue][history_next[queue]] = cycle;
    history_count[queue][history_next[queue]] = count;
    history_next[queue] = (history_next[queue] + 1) % HISTORY;
  endfunction

  // the count of the last doorbell taken up to the given cycle, if the history still holds it
  function automatic int unsigned count_taken_by(int queue, int last_cycle);
    int unsigned count;
    bit older_seen;
    count = 0;
    older_seen = 0;
    for (int entry = 0; entry < HISTORY; entry++) begin
      if (history_cycle[queue][entry] <= last_cycle) begin
        older_seen = 1;
        if (history_count[queue][entry] > count) count = history_count[queue][entry];
      end
    end
    return older_seen ? count : 0;
  endfunction

  // the number of cycles a budget of the slice takes to run out, at the least
  function automatic int budget_cycles(int slice);
    return (slice - 1) * (tick_floor + 1) + 2;
  endfunction

  function automatic bit work_outstanding(int queue);
    return consumed[queue] != latest_count[queue];
  endfunction

endpackage
