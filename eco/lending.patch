diff -ruN a/rtl/athabasca.sv b/rtl/athabasca.sv
--- a/rtl/athabasca.sv
+++ b/rtl/athabasca.sv
@@ -113,6 +113,8 @@
   logic         access_error;
 
   logic         sched_enable;
+  logic         lend_enable;
+  logic         tick_written;
   logic [15:0]  tick_period;
   logic [39:10] save_base;
   logic [5:0]   share_sum;
@@ -214,6 +216,8 @@
     .access_rdata   (access_rdata),
     .access_error   (access_error),
     .sched_enable   (sched_enable),
+    .lend_enable    (lend_enable),
+    .tick_written   (tick_written),
     .tick_period    (tick_period),
     .save_base      (save_base),
     .share_sum      (share_sum),
@@ -268,6 +272,8 @@
     .rest_end_valid    (rest_end_valid),
     .rest_end_slot     (rest_end_slot),
     .sched_enable      (sched_enable),
+    .lend_enable       (lend_enable),
+    .tick_written      (tick_written),
     .tick_period       (tick_period),
     .share_sum         (share_sum),
     .tbl_req           (tbl_req),
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -11,7 +11,9 @@
   output logic [31:0] access_rdata,
   output logic        access_error,
   output logic        sched_enable,
+  output logic        lend_enable,
   output logic [15:0] tick_period,
+  output logic        tick_written,
   output logic [39:10] save_base,
   input  logic [5:0]  share_sum,
   input  logic        axi_error,
@@ -30,10 +32,14 @@
   localparam logic [15:0] SAVE_BASE_LO_ADDRESS = 16'h3308;
   localparam logic [15:0] SAVE_BASE_HI_ADDRESS = 16'h330C;
   localparam logic [15:0] STATUS_ADDRESS = 16'h3310;
+  localparam logic [15:0] LEND_STATE_ADDRESS = 16'h3340;
+  localparam logic [15:0] LEND_ADDRESS = 16'h3380;
+  localparam logic [15:0] LEND_POOL_ADDRESS = 16'h33C0;
   localparam logic [15:0] TICK_RESET = 16'd1023;
   localparam logic [5:0] SLOTS_FIELD = 6'(SLOTS);
 
   logic        forward;
+  logic        lend_select;
   logic        local_select;
   logic        local_ack;
   logic        local_write;
@@ -51,7 +57,9 @@
   logic [31:0] local_rdata;
 
   // decode
-  assign forward = access_address < TABLE_END[15:2];
+  assign lend_select = (access_address[15:6] == LEND_STATE_ADDRESS[15:6]) | (access_address[15:6] == LEND_ADDRESS[15:6])
+                     | (access_address == LEND_POOL_ADDRESS[15:2]);
+  assign forward = (access_address < TABLE_END[15:2]) | lend_select;
   assign control_hit = access_address == CONTROL_ADDRESS[15:2];
   assign tick_hit = access_address == TICK_ADDRESS[15:2];
   assign save_base_lo_hit = access_address == SAVE_BASE_LO_ADDRESS[15:2];
@@ -78,12 +86,22 @@
 
   always_ff @(posedge clk) begin
     if (logic_reset) begin
+      tick_written <= 1'b0;
+    end else begin
+      tick_written <= local_write & tick_hit;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (logic_reset) begin
       sched_enable <= 1'b0;
+      lend_enable <= 1'b0;
       tick_period <= TICK_RESET;
       save_base <= '0;
     end else if (local_write) begin
       if (control_hit) begin
         sched_enable <= access_wdata[0];
+        lend_enable <= access_wdata[1];
       end
       if (tick_hit) begin
         tick_period <= access_wdata[15:0];
@@ -109,7 +127,7 @@
   end
 
   // read words
-  assign control_word = {31'd0, sched_enable};
+  assign control_word = {30'd0, lend_enable, sched_enable};
   assign tick_word = {16'd0, tick_period};
   assign save_base_lo_word = {save_base[31:10], 10'd0};
   assign save_base_hi_word = {24'd0, save_base[39:32]};
diff -ruN a/rtl/lend_table.sv b/rtl/lend_table.sv
--- /dev/null
+++ b/rtl/lend_table.sv
@@ -0,0 +1,326 @@
+module lend_table
+  import athabasca_pkg::*;
+  import scheduler_pkg::*;
+#(
+  parameter int SLOTS = 32
+) (
+  input  logic                            clk,
+  input  logic                            logic_reset,
+  input  logic                            lend_enable,
+  input  logic                            scheduler_tick,
+  input  logic [QUEUES-1:0]               ready,
+  input  logic [QUEUES-1:0]               busy,
+  input  logic                            candidate_valid,
+  input  logic [VF_BITS-1:0]              candidate_vf,
+  input  logic                            decided_fire,
+  input  logic [VF_BITS-1:0]              decided_vf,
+  input  logic                            decided_lend,
+  input  logic                            decided_take,
+  input  logic                            release_valid,
+  input  logic                            displaced_valid,
+  input  logic [VF_BITS-1:0]              release_vf,
+  input  logic [SLOTS-1:0]                slot_stale,
+  input  logic [SLOTS-1:0][QUEUE_BITS-1:0] slot_queue,
+  input  logic [VFS-1:0][SHARE_BITS-1:0]  share,
+  input  logic [VFS-1:0][SHARE_BITS-1:0]  held,
+  output logic [VFS-1:0][SHARE_BITS-1:0]  allowance,
+  output logic [SLOTS-1:0]                slot_lendable,
+  input  logic                            access_valid,
+  input  logic                            access_write,
+  input  logic                            access_state,
+  input  logic                            access_pool,
+  input  logic [VF_BITS-1:0]              access_vf,
+  output logic                            access_error,
+  output logic [31:0]                     access_rdata
+);
+
+  localparam int PRODUCT_BITS = 2 * SHARE_BITS;
+  localparam int SPLIT = SHARE_BITS / 2;
+  localparam int COUNT_BITS = 16;
+  localparam logic [SHARE_BITS:0] SUM_LIMIT = (SHARE_BITS + 1)'(SLOTS);
+
+  logic [VFS-1:0]                  waiting_now;
+  logic [VFS-1:0]                  waiting;
+  logic [VFS-1:0]                  heard;
+  logic [VFS-1:0]                  quiet;
+  logic [VF_BITS-1:0]              turn;
+  logic [VF_BITS-1:0]              next_turn;
+  logic [VF_BITS-1:0]              write_turn;
+  logic [SLOTS-1:0]                next_stale;
+  logic [SHARE_BITS-1:0]           next_stale_count;
+  logic [SHARE_BITS-1:0]           stale_count;
+  logic [SHARE_BITS-1:0]           turn_share;
+  logic [SHARE_BITS-1:0]           turn_held;
+  logic [SHARE_BITS-1:0]           turn_used;
+  logic                            turn_lender;
+  logic                            turn_wanting;
+  logic [VFS-1:0][SHARE_BITS-1:0]  used;
+  logic [VFS-1:0]                  lender;
+  logic [VFS-1:0]                  wanting;
+  logic [SHARE_BITS-1:0]           claim_term;
+  logic [SHARE_BITS-1:0]           weight_term;
+  logic [SHARE_BITS:0]             claim_total;
+  logic [SHARE_BITS:0]             weight_total;
+  logic [SHARE_BITS-1:0]           claim_next;
+  logic [SHARE_BITS-1:0]           weight_next;
+  logic [SHARE_BITS-1:0]           claim_sum;
+  logic [SHARE_BITS-1:0]           weight_sum;
+  logic [SHARE_BITS-1:0]           pool;
+  logic [SHARE_BITS-1:0]           weight;
+  logic [SHARE_BITS-1:0]           factor;
+  logic [PRODUCT_BITS-1:0]         dividend_next;
+  logic [PRODUCT_BITS-1:0]         dividend;
+  logic [SHARE_BITS-1:0]           divisor;
+  logic                            grant;
+  logic [SHARE_BITS-1:0]           upper_remainder;
+  logic [SHARE_BITS-SPLIT-1:0]     upper_quotient;
+  logic [SHARE_BITS-1:0]           partial_remainder;
+  logic [SHARE_BITS-SPLIT-1:0]     partial_quotient;
+  logic [SPLIT-1:0]                partial_dividend;
+  logic [SHARE_BITS-1:0]           partial_divisor;
+  logic                            partial_grant;
+  logic [SHARE_BITS-1:0]           lower_remainder;
+  logic [SPLIT-1:0]                lower_quotient;
+  logic [SHARE_BITS:0]             upper_trial;
+  logic [SHARE_BITS:0]             lower_trial;
+  logic [SHARE_BITS-1:0]           quotient;
+  logic                            borrow_event;
+  logic                            take_event;
+  logic [COUNT_BITS-1:0]           borrow_now;
+  logic [COUNT_BITS-1:0]           take_now;
+  logic [COUNT_BITS-1:0]           borrow_next;
+  logic [COUNT_BITS-1:0]           take_next;
+  logic [VFS-1:0][COUNT_BITS-1:0]  borrow_count;
+  logic [VFS-1:0][COUNT_BITS-1:0]  take_count;
+
+  // waiting queues
+  // the candidate and a just refused candidate are marked mapped in the ready
+  // map without holding a slot, so they are added back here
+  always_comb begin
+    for (int vf = 0; vf < VFS; vf++) begin
+      waiting_now[vf] = (|(ready[vf * QUEUES_PER_VF +: QUEUES_PER_VF] & ~busy[vf * QUEUES_PER_VF +: QUEUES_PER_VF]))
+                      | (candidate_valid & (candidate_vf == VF_BITS'(vf)))
+                      | (release_valid & ~decided_fire & (release_vf == VF_BITS'(vf)));
+    end
+  end
+
+  // slot owners
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
+    logic [VF_BITS-1:0] owner;
+
+    assign owner = slot_queue[slot][QUEUE_BITS-1:INDEX_BITS];
+    assign next_stale[slot] = slot_stale[slot] & (owner == next_turn);
+
+    // an idle slot of a VF with a waiting queue stays with that VF
+    always_ff @(posedge clk) begin
+      if (logic_reset) begin
+        slot_lendable[slot] <= 1'b0;
+      end else begin
+        slot_lendable[slot] <= slot_stale[slot] & ~waiting_now[owner];
+      end
+    end
+  end
+
+  // a VF lends only after a whole scheduler tick without a waiting queue, so
+  // a VF whose queues are rung again and again does not lend and take back
+  // on every doorbell
+  always_ff @(posedge clk) begin
+    if (logic_reset || !lend_enable) begin
+      waiting <= '0;
+      heard <= '0;
+      quiet <= '0;
+    end else begin
+      waiting <= waiting_now;
+      if (scheduler_tick) begin
+        heard <= '0;
+        quiet <= ~(heard | waiting_now);
+      end else begin
+        heard <= heard | waiting_now;
+        quiet <= quiet & ~waiting_now;
+      end
+    end
+  end
+
+  // turn
+  // the stale count, the held count and the share are taken one cycle ahead
+  // for the VF that comes next, which keeps the popcount and the selects out
+  // of the sums and the product
+  assign next_turn = lend_enable ? turn + 1'b1 : '0;
+
+  always_ff @(posedge clk) begin
+    if (logic_reset) begin
+      turn <= '0;
+    end else begin
+      turn <= next_turn;
+    end
+  end
+
+  always_comb begin
+    next_stale_count = '0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      next_stale_count = next_stale_count + SHARE_BITS'(next_stale[slot]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stale_count <= next_stale_count;
+    turn_held <= held[next_turn];
+    turn_share <= share[next_turn];
+  end
+
+  // classes of the VF in turn
+  // the held count and the stale flags are from the same cycle, so the slots
+  // in use never go below 0
+  assign turn_used = turn_held - stale_count;
+  assign turn_lender = quiet[turn] & (turn_used < turn_share);
+  assign turn_wanting = waiting[turn] & (turn_share != '0) & (turn_held >= turn_share);
+
+  for (genvar vf = 0; vf < VFS; vf++) begin : g_class
+    always_ff @(posedge clk) begin
+      if (logic_reset || !lend_enable) begin
+        used[vf] <= '0;
+        lender[vf] <= 1'b0;
+        wanting[vf] <= 1'b0;
+      end else if (turn == VF_BITS'(vf)) begin
+        used[vf] <= turn_used;
+        lender[vf] <= turn_lender;
+        wanting[vf] <= turn_wanting;
+      end
+    end
+  end
+
+  // pool and weight over a sweep
+  // shares can be written during a sweep, so both sums stop at SLOTS
+  assign claim_term = turn_lender ? turn_used : turn_share;
+  assign weight_term = turn_wanting ? turn_share : '0;
+  assign claim_total = {1'b0, claim_sum} + {1'b0, claim_term};
+  assign weight_total = {1'b0, weight_sum} + {1'b0, weight_term};
+  assign claim_next = (claim_total > SUM_LIMIT) ? SHARE_BITS'(SLOTS) : claim_total[SHARE_BITS-1:0];
+  assign weight_next = (weight_total > SUM_LIMIT) ? SHARE_BITS'(SLOTS) : weight_total[SHARE_BITS-1:0];
+
+  always_ff @(posedge clk) begin
+    if (logic_reset || !lend_enable) begin
+      claim_sum <= '0;
+      weight_sum <= '0;
+      pool <= '0;
+      weight <= '0;
+    end else if (&turn) begin
+      claim_sum <= '0;
+      weight_sum <= '0;
+      pool <= SHARE_BITS'(SLOTS) - claim_next;
+      weight <= weight_next;
+    end else begin
+      claim_sum <= claim_next;
+      weight_sum <= weight_next;
+    end
+  end
+
+  // allowance, ceil(pool x share / weight)
+  // the share is cut to the weight, which keeps the quotient within the pool
+  assign factor = (turn_share > weight) ? weight : turn_share;
+  assign dividend_next = pool * factor + PRODUCT_BITS'(weight) - 1'b1;
+
+  always_ff @(posedge clk) begin
+    if (logic_reset || !lend_enable) begin
+      grant <= 1'b0;
+      partial_grant <= 1'b0;
+    end else begin
+      grant <= turn_wanting & (weight != '0);
+      partial_grant <= grant;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    dividend <= dividend_next;
+    divisor <= weight;
+  end
+
+  // restoring division, three quotient bits per stage
+  // the quotient is below 64, so the upper half of the dividend is already
+  // below the divisor
+  always_comb begin
+    upper_remainder = dividend[PRODUCT_BITS-1:SHARE_BITS];
+    for (int position = SHARE_BITS - 1; position >= SPLIT; position--) begin
+      upper_trial = {upper_remainder, dividend[position]};
+      upper_quotient[position - SPLIT] = upper_trial >= {1'b0, divisor};
+      upper_remainder = upper_quotient[position - SPLIT] ? SHARE_BITS'(upper_trial - {1'b0, divisor}) : SHARE_BITS'(upper_trial);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    partial_remainder <= upper_remainder;
+    partial_quotient <= upper_quotient;
+    partial_dividend <= dividend[SPLIT-1:0];
+    partial_divisor <= divisor;
+  end
+
+  always_comb begin
+    lower_remainder = partial_remainder;
+    for (int position = SPLIT - 1; position >= 0; position--) begin
+      lower_trial = {lower_remainder, partial_dividend[position]};
+      lower_quotient[position] = lower_trial >= {1'b0, partial_divisor};
+      lower_remainder = lower_quotient[position] ? SHARE_BITS'(lower_trial - {1'b0, partial_divisor}) : SHARE_BITS'(lower_trial);
+    end
+  end
+
+  // the last stage writes the VF two turns back
+  assign quotient = partial_grant ? {partial_quotient, lower_quotient} : '0;
+  assign write_turn = turn - VF_BITS'(2);
+
+  for (genvar vf = 0; vf < VFS; vf++) begin : g_allowance
+    always_ff @(posedge clk) begin
+      if (logic_reset || !lend_enable) begin
+        allowance[vf] <= '0;
+      end else if (write_turn == VF_BITS'(vf)) begin
+        allowance[vf] <= quotient;
+      end
+    end
+  end
+
+  // counters
+  // the previous owner of a victim is known one cycle after the decision, so
+  // both counts are made then, and a map into a slot of its own VF is no loan
+  assign borrow_event = decided_fire & decided_lend & ~(displaced_valid & (release_vf == decided_vf));
+  assign take_event = decided_fire & decided_take;
+  assign borrow_now = borrow_count[decided_vf];
+  assign take_now = take_count[decided_vf];
+  // a count at its largest value stays there
+  assign borrow_next = (borrow_now + 1'b1) | {COUNT_BITS{&borrow_now}};
+  assign take_next = (take_now + 1'b1) | {COUNT_BITS{&take_now}};
+
+  for (genvar vf = 0; vf < VFS; vf++) begin : g_count
+    logic count_clear;
+    logic count_vf;
+
+    assign count_clear = access_valid & access_write & ~access_pool & ~access_state & (access_vf == VF_BITS'(vf));
+    assign count_vf = decided_vf == VF_BITS'(vf);
+
+    always_ff @(posedge clk) begin
+      if (logic_reset || count_clear) begin
+        borrow_count[vf] <= '0;
+        take_count[vf] <= '0;
+      end else if (count_vf) begin
+        if (borrow_event) begin
+          borrow_count[vf] <= borrow_next;
+        end
+        if (take_event) begin
+          take_count[vf] <= take_next;
+        end
+      end
+    end
+  end
+
+  // register read-back
+  assign access_error = access_valid & access_write & (access_pool | access_state);
+
+  always_comb begin
+    if (access_pool) begin
+      access_rdata = {10'b0, weight, 10'b0, pool};
+    end else if (access_state) begin
+      access_rdata = {18'b0, used[access_vf], wanting[access_vf], lender[access_vf], allowance[access_vf]};
+    end else begin
+      access_rdata = {borrow_count[access_vf], take_count[access_vf]};
+    end
+  end
+
+endmodule
diff -ruN a/rtl/map_engine.sv b/rtl/map_engine.sv
--- a/rtl/map_engine.sv
+++ b/rtl/map_engine.sv
@@ -10,6 +10,7 @@
   input  logic [QUEUE_BITS-1:0]            candidate_queue,
   input  logic                             candidate_saved,
   input  logic                             sched_enable,
+  input  logic                             lend_enable,
   input  logic                             map_blocked,
   input  logic                             doorbell_waiting,
   input  logic                             map_room,
@@ -17,13 +18,19 @@
   input  logic [SLOTS-1:0]                 slot_valid,
   input  logic [SLOTS-1:0]                 slot_idle,
   input  logic [SLOTS-1:0]                 slot_over,
+  input  logic [SLOTS-1:0]                 slot_switching,
+  input  logic [SLOTS-1:0]                 slot_lendable,
   input  logic [SLOTS-1:0]                 update_waiting,
   input  logic [SLOTS-1:0][QUEUE_BITS-1:0] slot_queue,
   input  logic [VFS-1:0]                   vf_below,
   input  logic [VFS-1:0]                   vf_below_displaced,
   input  logic [VFS-1:0]                   vf_above,
+  input  logic [VFS-1:0]                   vf_above_displaced,
+  input  logic [VFS-1:0]                   vf_reach,
+  input  logic [VFS-1:0]                   vf_reach_displaced,
   input  logic                             job_credit_return,
   output logic                             credit_empty,
+  output logic                             credit_reserved,
   output logic                             advance,
   output logic                             lookup,
   output logic                             refused,
@@ -33,6 +40,7 @@
   output logic [VFS-1:0]                   held_increment,
   output logic                             victim_open_below,
   output logic [VFS-1:0]                   victim_open_own,
+  output logic                             victim_open_borrow,
   output logic                             displaced_valid,
   output logic                             decided_fire,
   output logic                             decided_keep_ready,
@@ -40,6 +48,8 @@
   output logic [QUEUE_BITS-1:0]            decided_queue,
   output logic                             decided_save,
   output logic                             decided_restore,
+  output logic                             decided_lend,
+  output logic                             decided_take,
   output logic                             release_valid,
   output logic [QUEUE_BITS-1:0]            release_queue
 );
@@ -48,6 +58,7 @@
   logic                   defer;
   logic                   attempt;
   logic                   below;
+  logic                   reach;
   logic                   take_save;
   logic                   fire;
   logic                   victim_valid;
@@ -58,6 +69,8 @@
   logic [SLOTS-1:0]       idle_free;
   logic [SLOTS-1:0]       over_free;
   logic [SLOTS-1:0]       over_above;
+  logic [SLOTS-1:0]       over_spare;
+  logic [SLOTS-1:0]       running_above;
   logic [SLOTS-1:0]       own_idle;
   logic [SLOTS-1:0]       own_over;
   logic [SLOTS-1:0]       reclaim;
@@ -70,6 +83,10 @@
   logic                   third_found;
   logic                   take_job;
   logic [CREDIT_BITS-1:0] credit;
+  logic                   credit_low;
+  logic                   spare;
+  logic                   restore_blocked;
+  logic                   displaced_above;
   logic [VF_BITS-1:0]     displaced_vf;
   logic [SLOTS-1:0]       last_victim;
 
@@ -87,12 +104,19 @@
   // bit, and its slots are left alone for one decision because its above-share
   // flag does not yet count that loss.
   assign displaced_vf = release_queue[QUEUE_BITS-1:INDEX_BITS];
+
+  // With lending, an owner that stays above its share after that loss keeps
+  // its slots open, so a second take-back in a row is not refused.
+  assign displaced_above = lend_enable & vf_above_displaced[displaced_vf];
   assign below = (displaced_valid && displaced_vf == candidate_vf) ? vf_below_displaced[candidate_vf] : vf_below[candidate_vf];
 
+  // standing with lending, a VF below its share or one that may borrow
+  assign reach = (displaced_valid && displaced_vf == candidate_vf) ? vf_reach_displaced[candidate_vf] : vf_reach[candidate_vf];
+
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
     assign owner[slot] = slot_queue[slot][QUEUE_BITS-1:INDEX_BITS];
     assign own[slot] = owner[slot] == candidate_vf;
-    assign owner_above[slot] = vf_above[owner[slot]] & ~(displaced_valid && owner[slot] == displaced_vf);
+    assign owner_above[slot] = vf_above[owner[slot]] & ~(displaced_valid && owner[slot] == displaced_vf && !displaced_above);
   end
 
   // A slot whose pointer update may still reach the pipe is left alone until
@@ -102,16 +126,24 @@
   assign over_free = slot_over & ~update_waiting;
 
   // Over-budget groups need a save, so they drop out while the job queue is full.
+  // With lending the last job entry is kept for VFs below their share, so that
+  // a take-back does not wait for the rotation of borrowers.
+  assign credit_reserved = lend_enable & credit_low;
+  assign spare = ~credit_empty & ~credit_reserved;
   assign over_above = over_free & owner_above & {SLOTS{~credit_empty}};
+  assign over_spare = over_free & owner_above & {SLOTS{spare}};
   assign own_idle = idle_free & own;
-  assign own_over = over_free & own & {SLOTS{~credit_empty}};
+  assign own_over = over_free & own & {SLOTS{spare}};
+  assign running_above = slot_valid & ~slot_switching & ~slot_idle & ~slot_over & ~update_waiting & owner_above
+                       & {SLOTS{lend_enable & ~credit_empty}};
 
   // victim classes for the VF choice
   // They are registered from the groups of this cycle, so the choice reads
   // them one cycle late and stays off the victim loop. Below its share a VF
   // may take any free, idle or reclaimable over-budget slot, at or above it
-  // only an idle or over-budget slot of its own.
-  assign reclaim = idle_free | (over_free & {SLOTS{~credit_empty}});
+  // only an idle or over-budget slot of its own. With lending a VF below its
+  // share may also take a running slot, and a borrower has a class of its own.
+  assign reclaim = idle_free | (over_free & {SLOTS{spare}});
 
   always_comb begin
     for (int vf = 0; vf < VFS; vf++) begin
@@ -126,52 +158,59 @@
     if (logic_reset) begin
       victim_open_below <= 1'b0;
       victim_open_own <= '0;
+      victim_open_borrow <= 1'b0;
     end else begin
-      victim_open_below <= |(~slot_valid | idle_free | over_above);
+      victim_open_below <= |(~slot_valid | idle_free | over_above | running_above);
       victim_open_own <= reclaim_vf;
+      victim_open_borrow <= |(~slot_valid | (idle_free & slot_lendable) | over_spare);
     end
   end
 
   // Each group has its own arbiter so that the group order is applied to the
   // grants and stays out of the arbiters' path.
   scheduler_arbiter #(.WIDTH(SLOTS)) u_first (
-    .request (below ? ~slot_valid : own_idle),
+    .request (reach ? ~slot_valid : own_idle),
     .last    (last_victim),
     .grant   (first_grant),
     .found   (first_found)
   );
 
+  // A borrower takes only the lendable idle slots of other VFs.
   scheduler_arbiter #(.WIDTH(SLOTS)) u_second (
-    .request (below ? idle_free : own_over),
+    .request (reach ? idle_free & (slot_lendable | own | {SLOTS{below}}) : own_over),
     .last    (last_victim),
     .grant   (second_grant),
     .found   (second_found)
   );
 
+  // The last group of a VF below its share adds running slots of owners above
+  // their share, and that of a borrower its own over-budget slots.
   scheduler_arbiter #(.WIDTH(SLOTS)) u_third (
-    .request (over_above),
+    .request (below ? over_above | running_above : over_spare | own_over),
     .last    (last_victim),
     .grant   (third_grant),
     .found   (third_found)
   );
 
   // one-hot victim, used directly as the slot write enable
+  assign restore_blocked = candidate_saved & ~below & credit_reserved;
+
   always_comb begin
-    if (!lookup) begin
+    if (!lookup || restore_blocked) begin
       victim = '0;
     end else if (first_found) begin
       victim = first_grant;
     end else if (second_found) begin
       victim = second_grant;
-    end else if (below) begin
+    end else if (reach) begin
       victim = third_grant;
     end else begin
       victim = '0;
     end
   end
 
-  assign fire = lookup & (first_found | second_found | (below & third_found));
-  assign take_save = ~first_found & (~below | ~second_found);
+  assign fire = lookup & ~restore_blocked & (first_found | second_found | (reach & third_found));
+  assign take_save = ~first_found & (~reach | ~second_found);
   assign save = fire & take_save;
   assign restore = fire & candidate_saved;
   assign refused = attempt & ~fire;
@@ -185,7 +224,7 @@
   end
 
   // only the free group holds slots without a queue
-  assign victim_valid = fire & ~(below & first_found);
+  assign victim_valid = fire & ~(reach & first_found);
 
   always_comb begin
     for (int vf = 0; vf < VFS; vf++) begin
@@ -200,12 +239,15 @@
     if (logic_reset) begin
       credit <= CREDIT_BITS'(JOB_DEPTH);
       credit_empty <= 1'b0;
+      credit_low <= 1'b0;
     end else if (take_job && !job_credit_return) begin
       credit <= credit - 1'b1;
       credit_empty <= credit == CREDIT_BITS'(1);
+      credit_low <= credit == CREDIT_BITS'(2);
     end else if (job_credit_return && !take_job) begin
       credit <= credit + 1'b1;
       credit_empty <= 1'b0;
+      credit_low <= credit == '0;
     end
   end
 
@@ -218,6 +260,8 @@
       decided_victim <= '0;
       decided_save <= 1'b0;
       decided_restore <= 1'b0;
+      decided_lend <= 1'b0;
+      decided_take <= 1'b0;
       release_valid <= 1'b0;
       displaced_valid <= 1'b0;
       last_victim <= '0;
@@ -226,6 +270,8 @@
       decided_victim <= victim;
       decided_save <= save;
       decided_restore <= restore;
+      decided_lend <= fire & ~below & lend_enable;
+      decided_take <= save & below & lend_enable;
       release_valid <= refused | victim_valid;
       displaced_valid <= victim_valid;
       if (fire) begin
diff -ruN a/rtl/queue_pick.sv b/rtl/queue_pick.sv
--- a/rtl/queue_pick.sv
+++ b/rtl/queue_pick.sv
@@ -8,12 +8,15 @@
   input  logic [QUEUES-1:0]                saved,
   input  logic [QUEUES-1:0]                busy,
   input  logic                             credit_empty,
+  input  logic                             credit_reserved,
   input  logic                             sched_enable,
   input  logic                             advance,
   input  logic                             refused,
   input  logic [VFS-1:0]                   vf_below,
+  input  logic [VFS-1:0]                   vf_reach,
   input  logic                             victim_open_below,
   input  logic [VFS-1:0]                   victim_open_own,
+  input  logic                             victim_open_borrow,
   input  logic [VFS-1:0][VFS-1:0]         further_below,
   output logic                             candidate_valid,
   output logic [QUEUE_BITS-1:0]            candidate_queue,
@@ -61,7 +64,10 @@
   // refused candidate does not read a pointer bank on every other cycle.
   always_comb begin
     for (int vf = 0; vf < VFS; vf++) begin
-      eligible[vf] = sched_enable & pick_valid[vf] & ~skip[vf] & (vf_below[vf] ? victim_open_below : victim_open_own[vf]);
+      eligible[vf] = sched_enable & pick_valid[vf] & ~skip[vf] & ~(pick_saved[vf] & ~vf_below[vf] & credit_reserved)
+                   & (vf_below[vf] ? victim_open_below
+                                   : vf_reach[vf] ? victim_open_borrow | victim_open_own[vf]
+                                                  : victim_open_own[vf]);
     end
     for (int vf = 0; vf < VFS; vf++) begin
       beaten[vf] = |(eligible & further_below[vf]);
diff -ruN a/rtl/scheduler.sv b/rtl/scheduler.sv
--- a/rtl/scheduler.sv
+++ b/rtl/scheduler.sv
@@ -41,6 +41,8 @@
   input  logic        rest_end_valid,
   input  logic [5:0]  rest_end_slot,
   input  logic        sched_enable,
+  input  logic        lend_enable,
+  input  logic        tick_written,
   input  logic [15:0] tick_period,
   output logic [5:0]  share_sum,
   input  logic        tbl_req,
@@ -73,6 +75,7 @@
 
   // decision
   logic                                 credit_empty;
+  logic                                 credit_reserved;
   logic                                 advance;
   logic                                 lookup;
   logic                                 refused;
@@ -87,6 +90,8 @@
   logic [QUEUE_BITS-1:0]                decided_queue;
   logic                                 decided_save;
   logic                                 decided_restore;
+  logic                                 decided_lend;
+  logic                                 decided_take;
   logic [SLOT_BITS-1:0]                 decided_slot;
   logic [DESC_BITS-1:0]                 decided_desc;
   logic [WPTR_BITS-1:0]                 decided_wptr;
@@ -101,13 +106,24 @@
   logic [VFS-1:0]                       vf_below;
   logic [VFS-1:0]                       vf_below_displaced;
   logic [VFS-1:0]                       vf_above;
+  logic [VFS-1:0]                       vf_reach;
+  logic [VFS-1:0]                       vf_reach_displaced;
+  logic [VFS-1:0][SHARE_BITS-1:0]       vf_share;
+  logic [VFS-1:0][SHARE_BITS-1:0]       vf_held;
+  logic [VFS-1:0][SHARE_BITS-1:0]       allowance;
   logic                                 victim_open_below;
   logic [VFS-1:0]                       victim_open_own;
+  logic                                 victim_open_borrow;
   logic [VFS-1:0][VFS-1:0]              further_below;
   logic [SLOTS-1:0]                     slot_valid;
   logic [SLOTS-1:0]                     slot_idle;
   logic [SLOTS-1:0]                     slot_over;
   logic [SLOTS-1:0]                     map_pending;
+  logic [SLOTS-1:0]                     slot_switching;
+  logic                                 scheduler_tick;
+  logic [SLOTS-1:0]                     slot_stale;
+  logic [SLOTS-1:0]                     slot_lendable;
+  logic [VFS-1:0]                       vf_above_displaced;
   logic [SLOTS-1:0]                     update_waiting;
   logic [SLOTS-1:0][QUEUE_BITS-1:0]     slot_queue;
   logic                                 idle_valid;
@@ -126,6 +142,9 @@
   logic                                 target_wptr;
   logic                                 target_share;
   logic                                 target_slot;
+  logic                                 target_lend;
+  logic                                 target_lend_pool;
+  logic                                 target_lend_state;
   logic                                 target_sram;
   logic                                 access;
   logic                                 desc_grant;
@@ -136,6 +155,8 @@
   logic [WPTR_BITS-1:0]                 wptr_rdata;
   logic                                 share_error;
   logic [31:0]                          share_rdata;
+  logic                                 lend_error;
+  logic [31:0]                          lend_rdata;
   logic [31:0]                          slot_word;
   logic [31:0]                          slotb_word;
   logic [31:0]                          flop_rdata;
@@ -190,12 +211,15 @@
     .saved           (saved),
     .busy            (busy),
     .credit_empty    (credit_empty),
+    .credit_reserved (credit_reserved),
     .sched_enable    (sched_enable),
     .advance         (advance),
     .refused         (refused),
     .vf_below        (vf_below),
+    .vf_reach        (vf_reach),
     .victim_open_below (victim_open_below),
     .victim_open_own (victim_open_own),
+    .victim_open_borrow (victim_open_borrow),
     .further_below   (further_below),
     .candidate_valid (candidate_valid),
     .candidate_queue (candidate_queue),
@@ -209,6 +233,7 @@
     .candidate_queue    (candidate_queue),
     .candidate_saved    (candidate_saved),
     .sched_enable       (sched_enable),
+    .lend_enable        (lend_enable),
     .map_blocked        (map_blocked),
     .doorbell_waiting   (doorbell_waiting),
     .map_room           (map_room),
@@ -216,13 +241,19 @@
     .slot_valid         (slot_valid),
     .slot_idle          (slot_idle),
     .slot_over          (slot_over),
+    .slot_switching     (slot_switching),
+    .slot_lendable      (slot_lendable),
     .update_waiting     (update_waiting),
     .slot_queue         (slot_queue),
     .vf_below           (vf_below),
     .vf_below_displaced (vf_below_displaced),
     .vf_above           (vf_above),
+    .vf_above_displaced (vf_above_displaced),
+    .vf_reach           (vf_reach),
+    .vf_reach_displaced (vf_reach_displaced),
     .job_credit_return  (job_credit_return),
     .credit_empty       (credit_empty),
+    .credit_reserved    (credit_reserved),
     .advance            (advance),
     .lookup             (lookup),
     .refused            (refused),
@@ -232,6 +263,7 @@
     .held_increment     (held_increment),
     .victim_open_below  (victim_open_below),
     .victim_open_own    (victim_open_own),
+    .victim_open_borrow (victim_open_borrow),
     .displaced_valid    (displaced_valid),
     .decided_fire       (decided_fire),
     .decided_keep_ready (decided_keep_ready),
@@ -239,6 +271,8 @@
     .decided_queue      (decided_queue),
     .decided_save       (decided_save),
     .decided_restore    (decided_restore),
+    .decided_lend       (decided_lend),
+    .decided_take       (decided_take),
     .release_valid      (release_valid),
     .release_queue      (release_queue)
   );
@@ -251,11 +285,17 @@
     .displaced_valid (displaced_valid),
     .displaced_vf    (release_queue[QUEUE_BITS-1:INDEX_BITS]),
     .candidate_vf    (candidate_queue[QUEUE_BITS-1:INDEX_BITS]),
+    .allowance       (allowance),
     .candidate_slice (candidate_slice),
     .slice_update    (slice_update),
     .vf_below        (vf_below),
     .vf_below_displaced (vf_below_displaced),
     .vf_above        (vf_above),
+    .vf_above_displaced (vf_above_displaced),
+    .vf_reach        (vf_reach),
+    .vf_reach_displaced (vf_reach_displaced),
+    .vf_share        (vf_share),
+    .vf_held         (vf_held),
     .further_below   (further_below),
     .share_sum       (share_sum),
     .access_valid    (access & target_share),
@@ -272,6 +312,7 @@
     .logic_reset        (logic_reset),
     .scan_en            (scan_en),
     .tick_period        (tick_period),
+    .tick_written       (tick_written),
     .victim             (victim),
     .candidate_queue    (candidate_queue),
     .candidate_slice    (candidate_slice),
@@ -295,6 +336,9 @@
     .slot_idle          (slot_idle),
     .slot_over          (slot_over),
     .map_pending        (map_pending),
+    .slot_switching     (slot_switching),
+    .scheduler_tick     (scheduler_tick),
+    .slot_stale         (slot_stale),
     .slot_queue         (slot_queue),
     .old_save_index     (old_save_index),
     .read_slot          (tbl_addr[7:2]),
@@ -302,6 +346,37 @@
     .slotb_word         (slotb_word)
   );
 
+  lend_table #(.SLOTS(SLOTS)) u_lend_table (
+    .clk             (clk),
+    .logic_reset     (logic_reset),
+    .lend_enable     (lend_enable),
+    .scheduler_tick  (scheduler_tick),
+    .ready           (ready),
+    .busy            (busy),
+    .candidate_valid (candidate_valid),
+    .candidate_vf    (candidate_queue[QUEUE_BITS-1:INDEX_BITS]),
+    .decided_fire    (decided_fire),
+    .decided_vf      (decided_queue[QUEUE_BITS-1:INDEX_BITS]),
+    .decided_lend    (decided_lend),
+    .decided_take    (decided_take),
+    .release_valid   (release_valid),
+    .displaced_valid (displaced_valid),
+    .release_vf      (release_queue[QUEUE_BITS-1:INDEX_BITS]),
+    .slot_stale      (slot_stale),
+    .slot_queue      (slot_queue),
+    .share           (vf_share),
+    .held            (vf_held),
+    .allowance       (allowance),
+    .slot_lendable   (slot_lendable),
+    .access_valid    (access & target_lend),
+    .access_write    (tbl_write),
+    .access_state    (target_lend_state),
+    .access_pool     (target_lend_pool),
+    .access_vf       (tbl_addr[5:2]),
+    .access_error    (lend_error),
+    .access_rdata    (lend_rdata)
+  );
+
   descriptor_table u_descriptor_table (
     .clk          (clk),
     .map_read     (lookup),
@@ -390,11 +465,14 @@
   assign target_wptr = tbl_addr[15:12] == 4'h2;
   assign target_share = tbl_addr[15:7] == 9'h060;
   assign target_slot = (tbl_addr[15:8] == 8'h31) | (tbl_addr[15:8] == 8'h32);
+  assign target_lend_pool = tbl_addr[15:2] == 14'h0CF0;
+  assign target_lend_state = tbl_addr[15:6] == 10'h0CD;
+  assign target_lend = target_lend_state | (tbl_addr[15:6] == 10'h0CE) | target_lend_pool;
   assign target_sram = target_desc | target_wptr;
   assign access = port_state == PORT_ACCESS;
 
   assign port_grant = (target_desc & desc_grant) | (target_wptr & wptr_grant) | ~target_sram;
-  assign port_error = ~(target_sram | target_share | target_slot) | (target_slot & tbl_write) | share_error;
+  assign port_error = ~(target_sram | target_share | target_slot | target_lend) | (target_slot & tbl_write) | share_error | lend_error;
 
   always_comb begin
     flop_rdata = '0;
@@ -402,6 +480,8 @@
       flop_rdata = share_rdata;
     end else if (target_slot) begin
       flop_rdata = tbl_addr[9] ? slotb_word : slot_word;
+    end else if (target_lend) begin
+      flop_rdata = lend_rdata;
     end
   end
 
diff -ruN a/rtl/share_table.sv b/rtl/share_table.sv
--- a/rtl/share_table.sv
+++ b/rtl/share_table.sv
@@ -11,11 +11,17 @@
   input  logic                             displaced_valid,
   input  logic [VF_BITS-1:0]               displaced_vf,
   input  logic [VF_BITS-1:0]               candidate_vf,
+  input  logic [VFS-1:0][SHARE_BITS-1:0]   allowance,
   output logic [BUDGET_BITS-1:0]           candidate_slice,
   output logic                             slice_update,
   output logic [VFS-1:0]                   vf_below,
   output logic [VFS-1:0]                   vf_below_displaced,
   output logic [VFS-1:0]                   vf_above,
+  output logic [VFS-1:0]                   vf_above_displaced,
+  output logic [VFS-1:0]                   vf_reach,
+  output logic [VFS-1:0]                   vf_reach_displaced,
+  output logic [VFS-1:0][SHARE_BITS-1:0]   vf_share,
+  output logic [VFS-1:0][SHARE_BITS-1:0]   vf_held,
   output logic [VFS-1:0][VFS-1:0]         further_below,
   output logic [SHARE_BITS-1:0]            share_sum,
   input  logic                             access_valid,
@@ -32,6 +38,9 @@
   logic [VFS-1:0][SHARE_BITS-1:0]  held;
   logic [VFS-1:0][SHARE_BITS-1:0]  held_now;
   logic [VFS-1:0][DEFICIT_BITS-1:0] margin;
+  logic [VFS-1:0]                  borrow_stay;
+  logic [VFS-1:0]                  borrow_up;
+  logic [VFS-1:0]                  borrow_down;
   logic [VFS-1:0][VFS-1:0]         further_next;
   logic [VFS-1:0]                  held_decrement;
   logic [VFS-1:0]                  share_write;
@@ -116,6 +125,21 @@
     end
   end
 
+  // Borrowing standing, with the same three cases as the below-share
+  // standing: as is, after a map to the VF, and after a loss of one slot. A
+  // VF may borrow while it holds at least its share and less than share +
+  // allowance. An allowance of 0 leaves exactly the base standing.
+  always_comb begin
+    for (int vf = 0; vf < VFS; vf++) begin
+      borrow_stay[vf] = (share[vf] != '0) & ($signed(margin[vf]) < 1)
+                      & ($signed(margin[vf]) + $signed({2'b0, allowance[vf]}) > 0);
+      borrow_up[vf] = (share[vf] != '0) & ($signed(margin[vf]) < 2)
+                    & ($signed(margin[vf]) + $signed({2'b0, allowance[vf]}) > 1);
+      borrow_down[vf] = (share[vf] != '0) & ($signed(margin[vf]) < 0)
+                      & ($signed(margin[vf]) + $signed({2'b0, allowance[vf]}) > -1);
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int vf = 0; vf < VFS; vf++) begin
       if (logic_reset) begin
@@ -123,16 +147,25 @@
         vf_below[vf] <= 1'b0;
         vf_below_displaced[vf] <= 1'b0;
         vf_above[vf] <= 1'b0;
+        vf_above_displaced[vf] <= 1'b0;
+        vf_reach[vf] <= 1'b0;
+        vf_reach_displaced[vf] <= 1'b0;
       end else if (held_increment[vf]) begin
         held[vf] <= held_now[vf] + 1'b1;
         vf_below[vf] <= $signed(margin[vf]) > 1;
         vf_below_displaced[vf] <= $signed(margin[vf]) > 0;
         vf_above[vf] <= $signed(margin[vf]) < 1;
+        vf_above_displaced[vf] <= $signed(margin[vf]) < 0;
+        vf_reach[vf] <= ($signed(margin[vf]) > 1) | borrow_up[vf];
+        vf_reach_displaced[vf] <= ($signed(margin[vf]) > 0) | borrow_stay[vf];
       end else begin
         held[vf] <= held_now[vf];
         vf_below[vf] <= $signed(margin[vf]) > 0;
         vf_below_displaced[vf] <= $signed(margin[vf]) > -1;
         vf_above[vf] <= $signed(margin[vf]) < 0;
+        vf_above_displaced[vf] <= $signed(margin[vf]) < -1;
+        vf_reach[vf] <= ($signed(margin[vf]) > 0) | borrow_stay[vf];
+        vf_reach_displaced[vf] <= ($signed(margin[vf]) > -1) | borrow_down[vf];
       end
     end
   end
@@ -159,6 +192,8 @@
   // A slice written in the decision cycle already counts for that decision.
   assign slice_update = |slice_write;
   assign candidate_slice = (slice_update && access_vf == candidate_vf) ? access_wdata : slice[candidate_vf];
+  assign vf_share = share;
+  assign vf_held = held_now;
   assign access_rdata = access_slice ? {16'b0, slice[access_vf]} : {10'b0, held_now[access_vf], 10'b0, share[access_vf]};
 
 endmodule
diff -ruN a/rtl/slot_table.sv b/rtl/slot_table.sv
--- a/rtl/slot_table.sv
+++ b/rtl/slot_table.sv
@@ -8,6 +8,7 @@
   input  logic                                logic_reset,
   input  logic                                scan_en,
   input  logic [BUDGET_BITS-1:0]              tick_period,
+  input  logic                                tick_written,
   input  logic [SLOTS-1:0]                    victim,
   input  logic [QUEUE_BITS-1:0]               candidate_queue,
   input  logic [BUDGET_BITS-1:0]              candidate_slice,
@@ -31,6 +32,9 @@
   output logic [SLOTS-1:0]                    slot_idle,
   output logic [SLOTS-1:0]                    slot_over,
   output logic [SLOTS-1:0]                    map_pending,
+  output logic [SLOTS-1:0]                    slot_switching,
+  output logic                                scheduler_tick,
+  output logic [SLOTS-1:0]                    slot_stale,
   output logic [SLOTS-1:0][QUEUE_BITS-1:0]    slot_queue,
   output logic [SAVE_INDEX_BITS-1:0]          old_save_index,
   input  logic [SLOT_BITS-1:0]                read_slot,
@@ -54,6 +58,8 @@
   logic [SLOTS-1:0]                        rest_pending_next;
   logic [SLOTS-1:0]                        idle_next;
   logic [SLOTS-1:0]                        switching_next;
+  logic [SLOTS-1:0]                        slot_idle_next;
+  logic [SLOTS-1:0]                        idle_through;
   logic [SLOTS-1:0]                        budget_write;
   logic [SLOTS-1:0]                        budget_reload;
   logic [SLOTS-1:0]                        queue_clock;
@@ -65,6 +71,7 @@
 
   // scheduler tick
   assign tick = tick_count == '0;
+  assign scheduler_tick = tick;
 
   always_ff @(posedge clk) begin
     if (logic_reset) begin
@@ -88,6 +95,7 @@
 
   // slot state
   assign switching = map_pending | save_pending | rest_pending;
+  assign slot_switching = switching;
   assign counting = slot_valid & ~switching & ~slot_over;
   // A switching slot has not started its budget yet, so a new time slice for
   // its VF replaces the one loaded at the decision.
@@ -106,6 +114,21 @@
   // Reports from before the map is taken belong to the previous queue.
   // A doorbell clears the flag and wins over a report in the same cycle.
   assign idle_next = ~victim & ~doorbell_hit & (idle | (idle_hit & slot_valid & ~map_pending));
+  assign slot_idle_next = idle_next & ~switching_next;
+
+  // A slot is stale once it has been idle through a whole scheduler tick.
+  // Only stale slots are lent, so a queue that runs dry between doorbells
+  // keeps its slot. A TICK write starts the idleness over, so that a slot is
+  // lent only after a whole tick of the new period.
+  always_ff @(posedge clk) begin
+    if (logic_reset || tick_written) begin
+      idle_through <= '0;
+      slot_stale <= '0;
+    end else begin
+      idle_through <= slot_idle_next & (idle_through | {SLOTS{tick}});
+      slot_stale <= slot_idle_next & (slot_stale | (idle_through & {SLOTS{tick}}));
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (logic_reset) begin
@@ -119,7 +142,7 @@
     end else begin
       slot_valid <= slot_valid | victim;
       idle <= idle_next;
-      slot_idle <= idle_next & ~switching_next;
+      slot_idle <= slot_idle_next;
       map_pending <= map_pending_next;
       save_pending <= save_pending_next;
       rest_pending <= rest_pending_next;
