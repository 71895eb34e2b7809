diff -ruN a/tb/athabasca_tb.sv b/tb/athabasca_tb.sv
--- a/tb/athabasca_tb.sv
+++ b/tb/athabasca_tb.sv
@@ -475,7 +475,7 @@
   endtask
 
   task automatic enable(bit on);
-    apb_write(CONTROL, {31'h0, on});
+    apb_write(CONTROL, {30'h0, lend_wanted, on});
   endtask
 
   task automatic program_queue(int queue, int version);
@@ -2179,6 +2179,8 @@
 
   int seed;
 
+  `include "lending_tests.svh"
+
   initial begin
     int period_ps;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2206,6 +2208,8 @@
     note($sformatf("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps));
     if (test_name == "tables") read_slots();
     else bring_up();
+    final_more = 1;
+    while (final_more) begin
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
@@ -2218,8 +2222,10 @@
       "reset_apb": test_reset_apb();
       "random": test_random();
       "refused": test_refused();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: final_test(test_name);
     endcase
+    final_sequel();
+    end
     foreach (probe_waiting[queue]) if (probe_waiting[queue] || probe_armed[queue])
       fail($sformatf("latency probe of queue %0d never mapped", queue));
     $display("FIGURE cycles %0d", cycle);
diff -ruN a/tb/athabasca_tb_pkg.sv b/tb/athabasca_tb_pkg.sv
--- a/tb/athabasca_tb_pkg.sv
+++ b/tb/athabasca_tb_pkg.sv
@@ -406,4 +406,6 @@
     return consumed[queue] != latest_count[queue];
   endfunction
 
+  `include "lending_state.svh"
+
 endpackage
diff -ruN a/tb/lending_pipe.svh b/tb/lending_pipe.svh
--- a/tb/lending_pipe.svh
+++ b/tb/lending_pipe.svh
@@ -0,0 +1,72 @@
+  // a VF below its share takes a running or over-budget slot back from an owner above its share
+  function automatic bit lend_take_back(int slot, int vf);
+    int owner;
+    if (!lend_checks || !occupied[slot]) return 0;
+    owner = vf_of(slot_queue[slot]);
+    if (owner == vf) return 0;
+    if (!shares_stable) return 1;
+    return vf_count[vf] < share[vf] && vf_count[owner] > share[owner];
+  endfunction
+
+  // the victim groups with lending, judged with the held counts of the decision
+  function automatic void lend_check_victim(int slot, int queue, bit save);
+    int vf;
+    int owner;
+    bit below;
+    vf = vf_of(queue);
+    owner = occupied[slot] ? vf_of(slot_queue[slot]) : -1;
+    below = vf_count[vf] < share[vf];
+    victim_owner[queue] = owner;
+    victim_saved[queue] = save;
+    lend_count(vf, !below && owner != vf, below && save && owner != vf);
+    check_free_order(slot);
+    if (!shares_stable) begin
+      if (!below && owner != vf) share_settled[vf] = 0;
+      return;
+    end
+
+    if (below || owner == vf) begin
+      check_group_order(slot, queue, save);
+      if (below && occupied[slot] && free_slots() > 0)
+        fail($sformatf("VF %0d below its share took occupied slot %0d while %0d slots were free", vf, slot,
+                       free_slots()));
+      if (below && save && owner != vf && vf_count[owner] <= share[owner])
+        fail($sformatf("VF %0d below its share took slot %0d from VF %0d, which holds %0d slots of a share of %0d", vf,
+                       slot, owner, vf_count[owner], share[owner]));
+      return;
+    end
+
+    // a borrow: a free slot, a lendable idle slot, or an over-budget slot of an owner above its share
+    if (share[vf] == 0) fail($sformatf("VF %0d with a share of 0 was given slot %0d", vf, slot));
+    if (vf_count[vf] >= share[vf] + lend_limit[vf])
+      fail($sformatf("VF %0d borrowed slot %0d while holding %0d slots, its share of %0d and an allowance of at most %0d",
+                     vf, slot, vf_count[vf], share[vf], lend_limit[vf]));
+    if (save && vf_count[owner] <= share[owner])
+      fail($sformatf("VF %0d borrowed slot %0d from VF %0d, which holds %0d slots of a share of %0d", vf, slot, owner,
+                     vf_count[owner], share[owner]));
+    if (!save && occupied[slot] && present_cycle - idle_report_cycle[slot] < tick_floor + 1)
+      fail($sformatf("VF %0d borrowed idle slot %0d of VF %0d, reported idle %0d cycles before, less than a tick", vf,
+                     slot, owner, present_cycle - idle_report_cycle[slot]));
+    if (save)
+      for (int other = 0; other < slots; other++)
+        if (surely_idle(other, present_run_start - 12) &&
+            (vf_of(slot_queue[other]) == vf ||
+             (lend_quiet[vf_of(slot_queue[other])] && cycle - idle_report_cycle[other] > 2 * (tick_floor + 1))))
+          fail($sformatf("VF %0d borrowed slot %0d with a save while slot %0d was idle and its own or lendable", vf,
+                         slot, other));
+    share_settled[vf] = 0;
+  endfunction
+
+  // slots idle, not switching, by owner: surely stale (two ticks) and possibly stale (half a tick)
+  function automatic void lend_stale(output int stale [VFS], output int maybe_stale [VFS]);
+    for (int vf = 0; vf < VFS; vf++) begin
+      stale[vf] = 0;
+      maybe_stale[vf] = 0;
+    end
+    for (int slot = 0; slot < slots; slot++) begin
+      if (running(slot) && idle_reported[slot] && cycle - idle_report_cycle[slot] > 2 * (tick_floor + 1))
+        stale[vf_of(slot_queue[slot])]++;
+      if (running(slot) && idle_reported[slot] && cycle - idle_report_cycle[slot] > (tick_floor + 1) / 2)
+        maybe_stale[vf_of(slot_queue[slot])]++;
+    end
+  endfunction
diff -ruN a/tb/lending_state.svh b/tb/lending_state.svh
--- a/tb/lending_state.svh
+++ b/tb/lending_state.svh
@@ -0,0 +1,138 @@
+  // share lending of the final revision
+  localparam logic [15:0] LEND_STATE_BASE = 16'h3340;
+  localparam logic [15:0] LEND_BASE = 16'h3380;
+  localparam logic [15:0] LEND_POOL = 16'h33C0;
+  localparam int TAKE_BACK_MAX = 65535;
+  localparam int BORROW_MAX = 65535;
+
+  // cycles over which the allowance can still stand at a target that has since fallen
+  localparam int LEND_WINDOW = 160;
+
+  function automatic logic [15:0] lend_state_address(int vf);
+    return 16'(LEND_STATE_BASE + vf * 4);
+  endfunction
+
+  function automatic logic [15:0] lend_address(int vf);
+    return 16'(LEND_BASE + vf * 4);
+  endfunction
+
+  // lend_wanted is CONTROL bit 1 as the bench writes it. lend_checks judges maps by the lending rules, from
+  // before the core can see a set until the channel has settled after a clear.
+  bit lend_wanted;
+  bit lend_checks;
+  bit lend_sticky;
+  bit lend_counting;
+
+  // the bench's own pool, weight and targets, and the highest target of each VF over the window
+  int lend_pool;
+  int lend_weight;
+  int lend_target [VFS];
+  int lend_limit [VFS];
+  bit lend_waiting [VFS];
+  bit lend_quiet [VFS];
+  bit lend_lender [VFS];
+  bit lend_wanting [VFS];
+  int lend_in_use [VFS];
+  int lend_last_wait [VFS];
+  int lend_history [VFS][LEND_WINDOW];
+
+  // expected counters as ranges, because a write to LEND or CONTROL reaches the core at a cycle the bench
+  // does not see
+  int borrow_low [VFS];
+  int borrow_high [VFS];
+  int take_back_low [VFS];
+  int take_back_high [VFS];
+  bit clear_open [VFS];
+  int borrow_events;
+  int take_back_events;
+
+  // the slot that each queue's last map took, as the pipe model saw it
+  int victim_owner [QUEUES];
+  bit victim_saved [QUEUES];
+
+  function automatic void lend_clear_counts();
+    for (int vf = 0; vf < VFS; vf++) begin
+      borrow_low[vf] = 0;
+      borrow_high[vf] = 0;
+      take_back_low[vf] = 0;
+      take_back_high[vf] = 0;
+      clear_open[vf] = 0;
+    end
+  endfunction
+
+  function automatic void lend_reset();
+    if (!lend_sticky) begin
+      lend_wanted = 0;
+      lend_checks = 0;
+    end
+    lend_counting = 0;
+    lend_pool = 0;
+    lend_weight = 0;
+    for (int vf = 0; vf < VFS; vf++) begin
+      lend_target[vf] = 0;
+      lend_limit[vf] = 0;
+      lend_waiting[vf] = 0;
+      lend_last_wait[vf] = cycle;
+      for (int entry = 0; entry < LEND_WINDOW; entry++) lend_history[vf][entry] = 0;
+    end
+    lend_clear_counts();
+  endfunction
+
+  // pool, weight and targets from the held counts, the slots in use and the quiet VFs
+  function automatic void lend_targets(int stale [VFS], int maybe_stale [VFS]);
+    int shared;
+    int pool_most;
+    for (int vf = 0; vf < VFS; vf++) lend_waiting[vf] = 0;
+    for (int queue = 0; queue < QUEUES; queue++)
+      if (ready_expected[queue] && held_slot[queue] < 0) lend_waiting[vf_of(queue)] = 1;
+    shared = 0;
+    for (int vf = 0; vf < VFS; vf++) shared += share[vf];
+    lend_pool = slots > shared ? slots - shared : 0;
+    pool_most = lend_pool;
+    lend_weight = 0;
+    for (int vf = 0; vf < VFS; vf++) begin
+      if (lend_waiting[vf]) lend_last_wait[vf] = cycle;
+      lend_quiet[vf] = cycle - lend_last_wait[vf] > 2 * (tick_floor + 1);
+      lend_in_use[vf] = vf_count[vf] - stale[vf];
+      lend_lender[vf] = share[vf] > 0 && lend_quiet[vf] && lend_in_use[vf] < share[vf];
+      lend_wanting[vf] = share[vf] > 0 && vf_count[vf] >= share[vf] && lend_waiting[vf];
+      if (lend_lender[vf]) lend_pool += share[vf] - lend_in_use[vf];
+
+      // the bound on borrowing takes every VF that may have gone quiet and every slot that may be stale
+      if (share[vf] > 0 && cycle - lend_last_wait[vf] > (tick_floor + 1) / 2 && vf_count[vf] - maybe_stale[vf] < share[vf])
+        pool_most += share[vf] - vf_count[vf] + maybe_stale[vf];
+      if (lend_wanting[vf]) lend_weight += share[vf];
+    end
+    for (int vf = 0; vf < VFS; vf++) begin
+      int limit;
+      lend_target[vf] = 0;
+      if (lend_wanting[vf] && lend_weight > 0)
+        lend_target[vf] = (lend_pool * share[vf] + lend_weight - 1) / lend_weight;
+      lend_history[vf][cycle % LEND_WINDOW] = lend_target[vf];
+      if (lend_wanting[vf] && lend_weight > 0)
+        lend_history[vf][cycle % LEND_WINDOW] = (pool_most * share[vf] + lend_weight - 1) / lend_weight;
+      limit = 0;
+      for (int entry = 0; entry < LEND_WINDOW; entry++)
+        if (lend_history[vf][entry] > limit) limit = lend_history[vf][entry];
+      lend_limit[vf] = limit;
+    end
+  endfunction
+
+  // a map seen at the port, with the held counts of its decision
+  function automatic void lend_count(int vf, bit borrow, bit take_back);
+    if (!lend_checks) return;
+    if (borrow) begin
+      borrow_events++;
+      borrow_high[vf]++;
+      if (lend_counting && !clear_open[vf]) borrow_low[vf]++;
+    end
+    if (take_back) begin
+      take_back_events++;
+      take_back_high[vf]++;
+      if (lend_counting && !clear_open[vf]) take_back_low[vf]++;
+    end
+  endfunction
+
+  function automatic int saturate(int value, int largest);
+    return value > largest ? largest : value;
+  endfunction
diff -ruN a/tb/lending_tests.svh b/tb/lending_tests.svh
--- a/tb/lending_tests.svh
+++ b/tb/lending_tests.svh
@@ -0,0 +1,822 @@
+  // share lending of the final revision
+
+  int write_responses;
+  int last_write_response;
+
+  always @(posedge core_clk) begin
+    if (lend_checks) begin
+      int stale [VFS];
+      int maybe_stale [VFS];
+      u_pipe.lend_stale(stale, maybe_stale);
+      lend_targets(stale, maybe_stale);
+    end
+    if (axi_bvalid && axi_bready) begin
+      write_responses++;
+      last_write_response = cycle;
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    if (checks_on) lend_reset();
+  end
+
+  // CONTROL bit 1, with bit 0 as it stands
+  task automatic lend_set(bit on);
+    logic [31:0] control;
+    apb_read(CONTROL, control);
+    if (on) begin
+      lend_checks = 1;
+      lend_wanted = 1;
+      apb_write(CONTROL, {30'h0, 1'b1, control[0]});
+      settle_channel();
+      lend_counting = 1;
+    end else begin
+      lend_counting = 0;
+      lend_wanted = 0;
+      apb_write(CONTROL, {30'h0, 1'b0, control[0]});
+      settle_channel();
+      lend_checks = 0;
+      for (int vf = 0; vf < VFS; vf++) if (vf_count[vf] > share[vf]) share_settled[vf] = 0;
+    end
+  endtask
+
+  // both counters of a VF against the events seen before and during the read
+  task automatic lend_expect_counts(int vf, output logic [31:0] data);
+    int borrow_least;
+    int take_back_least;
+    borrow_least = saturate(borrow_low[vf], BORROW_MAX);
+    take_back_least = saturate(take_back_low[vf], TAKE_BACK_MAX);
+    apb_read(lend_address(vf), data);
+    if (int'(data[31:16]) < borrow_least || int'(data[31:16]) > saturate(borrow_high[vf], BORROW_MAX))
+      fail($sformatf("LEND[%0d] borrow count reads %0d, expected %0d to %0d", vf, data[31:16], borrow_least,
+                     saturate(borrow_high[vf], BORROW_MAX)));
+    if (int'(data[15:0]) < take_back_least || int'(data[15:0]) > saturate(take_back_high[vf], TAKE_BACK_MAX))
+      fail($sformatf("LEND[%0d] take-back count reads %0d, expected %0d to %0d", vf, data[15:0], take_back_least,
+                     saturate(take_back_high[vf], TAKE_BACK_MAX)));
+  endtask
+
+  task automatic lend_expect_allowance(int vf, int expected);
+    logic [31:0] data;
+    apb_read(lend_state_address(vf), data);
+    if (int'(data[5:0]) != expected)
+      fail($sformatf("LEND_STATE[%0d] allowance reads %0d, expected %0d", vf, data[5:0], expected));
+  endtask
+
+  // allowance, class flags and slots in use against the bench's own, with the counters
+  task automatic lend_expect_state(int vf);
+    logic [31:0] data;
+    logic [31:0] expected;
+    expected = {18'h0, 6'(lend_in_use[vf]), lend_wanting[vf], lend_lender[vf], 6'(lend_target[vf])};
+    apb_read(lend_state_address(vf), data);
+    if (data != expected)
+      fail($sformatf("LEND_STATE[%0d] reads %08h, expected %08h (allowance %0d, lender %0d, wanting %0d, in use %0d)", vf,
+                     data, expected, lend_target[vf], lend_lender[vf], lend_wanting[vf], lend_in_use[vf]));
+    lend_expect_counts(vf, data);
+  endtask
+
+  task automatic lend_expect_pool(int pool, int weight);
+    apb_expect(LEND_POOL, (weight << 16) | pool, '1);
+  endtask
+
+  // a write of any value clears both counts, and events around it may or may not survive
+  task automatic lend_clear_counter(int vf);
+    clear_open[vf] = 1;
+    borrow_low[vf] = 0;
+    borrow_high[vf] = 0;
+    take_back_low[vf] = 0;
+    take_back_high[vf] = 0;
+    apb_write(lend_address(vf), random_word());
+    clear_open[vf] = 0;
+  endtask
+
+  // the bench's targets once the held counts and waiting queues have stood still
+  task automatic lend_expect_steady(string when);
+    cycles(LEND_WINDOW);
+    for (int vf = 0; vf < VFS; vf++) lend_expect_state(vf);
+    lend_expect_pool(lend_pool, lend_weight);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(share_address(vf), (vf_count[vf] << 16) | share[vf], 32'h003F_003F);
+    note($sformatf("%s: pool %0d, weight %0d, held %s, allowances %s", when, lend_pool, lend_weight, held_text(),
+                   target_text()));
+  endtask
+
+  function automatic string held_text();
+    string text;
+    text = "";
+    for (int vf = 0; vf < VFS; vf++) if (share[vf] > 0 || vf_count[vf] > 0)
+      text = {text, $sformatf(" %0d:%0d/%0d", vf, vf_count[vf], share[vf])};
+    return text;
+  endfunction
+
+  function automatic string target_text();
+    string text;
+    text = "";
+    for (int vf = 0; vf < VFS; vf++) if (lend_target[vf] > 0) text = {text, $sformatf(" %0d:%0d", vf, lend_target[vf])};
+    return text;
+  endfunction
+
+  function automatic bit held_counts_are(int expected [VFS]);
+    for (int vf = 0; vf < VFS; vf++) if (vf_count[vf] != expected[vf]) return 0;
+    return 1;
+  endfunction
+
+  task automatic wait_held(int expected [VFS], int limit, string what);
+    `wait_until(held_counts_are(expected), limit, $sformatf("%s: held %s", what, held_text()))
+  endtask
+
+  task automatic hold_and_ring(int queues [$], int work);
+    foreach (queues[index]) begin
+      hold_work[queues[index]] = 1;
+      ring(queues[index], work);
+    end
+  endtask
+
+  task automatic release_work(int queues [$]);
+    foreach (queues[index]) hold_work[queues[index]] = 0;
+  endtask
+
+  // lend_off: with LEND at 0 nothing is lent, and the lending registers read 0
+  task automatic test_lend_off();
+    int lenders [$];
+    int busy [$];
+    int zero [$];
+    int values [VFS];
+    int expected [VFS];
+    logic [31:0] data;
+
+    apb_expect(CONTROL, 0, '1);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_address(vf), 0, '1);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_state_address(vf), 0, '1);
+    apb_expect(LEND_POOL, 0, '1);
+    apb_refused(1, LEND_POOL, 32'hFFFF_FFFF);
+    apb_refused(1, lend_state_address(2), 32'hFFFF_FFFF);
+    apb_write(lend_address(5), 32'hFFFF_FFFF);
+    apb_expect(lend_address(5), 0, '1);
+    apb_write(CONTROL, 32'hFFFF_FFFE);
+    apb_expect(CONTROL, 2, '1);
+    apb_write(CONTROL, 0);
+    apb_expect(CONTROL, 0, '1);
+
+    queue_block(lenders, 0, 4, 0, 2);
+    queue_block(busy, 4, 1, 0, 12);
+    queue_block(zero, 5, 1, 0, 2);
+    program_queues(lenders);
+    program_queues(busy);
+    program_queues(zero);
+    values = '{default: 0};
+    for (int vf = 0; vf < 5; vf++) values[vf] = 4;
+    configure(values, 255, 255);
+    enable(1);
+    hold_and_ring(busy, 4);
+    hold_and_ring(zero, 4);
+    cycles(3000);
+    expected = '{default: 0};
+    expected[4] = 4;
+    if (!held_counts_are(expected)) fail($sformatf("with LEND at 0: held %s", held_text()));
+    apb_expect(LEND_POOL, 0, '1);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_address(vf), 0, '1);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_state_address(vf), 0, '1);
+    apb_expect(share_address(4), (4 << 16) | 4, '1);
+    note($sformatf("LEND 0: held %s after 3000 cycles, pool, weight and LEND read 0", held_text()));
+
+    // the same tables with LEND set lend the 16 idle slots to VF 4, which maps its other 8 queues
+    lend_set(1);
+    expected[4] = 12;
+    wait_held(expected, 2000, "VF 4 did not borrow the slots of the idle VFs");
+    lend_expect_steady("LEND 1");
+    if (lend_pool != slots - 4 || lend_weight != 0) fail("the bench's pool and weight differ from SLOTS - 4 and 0");
+
+    lend_set(0);
+    apb_expect(CONTROL, 1, '1);
+    lend_expect_pool(0, 0);
+    for (int vf = 0; vf < VFS; vf++) lend_expect_allowance(vf, 0);
+    lend_expect_counts(4, data);
+    if (data[31:16] != 8) fail($sformatf("LEND[4] borrow count reads %0d after 8 borrows", data[31:16]));
+    cycles(500);
+    if (!held_counts_are(expected)) fail($sformatf("lent slots left VF 4 after LEND was cleared: held %s", held_text()));
+    note($sformatf("LEND cleared: VF 4 keeps %0d slots, borrow count %0d", vf_count[4], data[31:16]));
+    release_work(busy);
+    release_work(zero);
+    values[5] = 1;
+    set_shares(values);
+    quiesce(20000);
+  endtask
+
+  // lend_weighted: idle lenders' slots and the slots outside every share go to the wanting VFs by share
+  task automatic test_lend_weighted();
+    int borrowers [$];
+    int zero [$];
+    int values [VFS];
+    int expected [VFS];
+    int start;
+    int rise;
+    if (slots != 24) fail($sformatf("lend_weighted is laid out for 24 slots, the block has %0d", slots));
+    queue_block(borrowers, 2, 1, 0, 7);
+    queue_block(borrowers, 3, 1, 0, 11);
+    queue_block(borrowers, 4, 1, 0, 15);
+    queue_block(zero, 6, 1, 0, 3);
+    program_queues(borrowers);
+    program_queues(zero);
+    values = '{default: 0};
+    values[0] = 6;
+    values[1] = 4;
+    values[2] = 2;
+    values[3] = 4;
+    values[4] = 6;
+    configure(values, 255, 63);
+    enable(1);
+    hold_and_ring(borrowers, 8);
+    hold_and_ring(zero, 8);
+    expected = '{default: 0};
+    expected[2] = 2;
+    expected[3] = 4;
+    expected[4] = 6;
+    wait_held(expected, 2000, "the borrowers did not reach their shares");
+    wait_quiet(50, 2000);
+
+    // pool 12 (10 of the lenders, 2 outside the shares) and weight 12 give allowances of 2, 4 and 6
+    lend_set(1);
+    start = cycle;
+    expected[2] = 4;
+    expected[3] = 8;
+    expected[4] = 12;
+    wait_held(expected, 2000, "the lent slots were not shared by weight");
+    rise = cycle - start;
+    lend_expect_steady("pool 12");
+    if (lend_pool != 12 || lend_weight != 12 || lend_target[2] != 2 || lend_target[3] != 4 || lend_target[4] != 6)
+      fail("the bench's pool, weight or targets differ from 12, 12 and 2, 4, 6");
+    foreach (zero[index]) if (maps_seen[zero[index]] != 0) fail("a VF with a share of 0 was given a slot");
+    note($sformatf("borrowers at share and allowance %0d cycles after the LEND write completed", rise));
+
+    // a borrower's share lowered: pool 15 and weight 9 give 4, 7 and 5, and the running slots stay
+    set_share(4, 3);
+    lend_expect_steady("VF 4 share 3");
+    if (lend_pool != 15 || lend_weight != 9 || lend_target[2] != 4 || lend_target[3] != 7 || lend_target[4] != 5)
+      fail("the bench's pool, weight or targets differ from 15, 9 and 4, 7, 5");
+    if (!held_counts_are(expected)) fail($sformatf("held counts moved with no slot free, idle or over budget: %s",
+                                                   held_text()));
+    set_share(4, 6);
+    lend_expect_steady("VF 4 share 6 again");
+
+    // VF 2 runs dry, goes quiet and lends its stale slots, which VFs 3 and 4 take up to their allowances
+    foreach (borrowers[index]) if (vf_of(borrowers[index]) == 2) hold_work[borrowers[index]] = 0;
+    `wait_until(vf_count[2] == 0 && vf_count[3] + vf_count[4] == 24, 20000,
+                $sformatf("VF 2 kept its idle slots: %s", held_text()))
+    wait_quiet(50, 2000);
+    lend_expect_steady("VF 2 dry");
+    if (lend_pool != 14 || lend_weight != 10 || lend_target[3] != 6 || lend_target[4] != 9)
+      fail("the bench's pool, weight or targets differ from 14, 10 and 6, 9");
+    if (vf_count[3] > 10 || vf_count[4] > 15) fail($sformatf("above share and allowance: %s", held_text()));
+
+    lend_set(0);
+    lend_expect_pool(0, 0);
+    release_work(borrowers);
+    release_work(zero);
+    values[6] = 1;
+    values[0] = 5;
+    set_shares(values);
+    quiesce(30000);
+
+    lend_stale_sweep();
+    lend_allowance_sweep();
+  endtask
+
+  // Each VF in turn fills every slot and runs dry. Once the slots are stale it uses none of them, so it lends its
+  // whole share. The maps take free or idle slots only, so no descriptor is needed.
+  task automatic lend_stale_sweep();
+    int queues [$];
+    int values [VFS];
+    any_descriptor = 1;
+
+    // a TICK write lets the running tick end on the old period, which quiesce left at 4096 cycles
+    set_tick(63);
+    cycles(4096);
+    lend_set(1);
+
+    for (int vf = 0; vf < VFS; vf++) begin
+      queues.delete();
+      queue_block(queues, vf, 1, 0, slots);
+      values = '{default: 0};
+      values[vf] = slots;
+      set_shares(values);
+      foreach (queues[index]) ring(queues[index], 2);
+      `wait_until(vf_count[vf] == slots, 4000, $sformatf("VF %0d did not take every slot: held %s", vf, held_text()))
+      `wait_until(lend_in_use[vf] == 0 && lend_quiet[vf], 4000, $sformatf("the slots of VF %0d never went stale", vf))
+
+      // no slot in use, lender, no allowance
+      apb_expect(lend_state_address(vf), 32'h0000_0040, '1);
+      lend_expect_pool(slots, 0);
+    end
+    note($sformatf("stale slots: each VF lent a share of %0d while holding every slot idle", slots));
+    lend_set(0);
+  endtask
+
+  // One queue of each VF keeps its slot while the scheduler is off. A second queue of one VF at a time waits, so
+  // that VF alone is wanting, with a weight of 1. The shares already swept are 0, so its target is the whole pool,
+  // SLOTS - 16 + v.
+  task automatic lend_allowance_sweep();
+    int holders [$];
+    int extra [$];
+    int values [VFS];
+    queue_block(holders, 0, VFS, 40, 1);
+    queue_block(extra, 0, VFS, 41, 1);
+    values = '{default: 1};
+    set_shares(values);
+    lend_set(1);
+    hold_and_ring(holders, 4);
+    foreach (holders[index]) wait_mapped(holders[index], 2000);
+    wait_quiet(20, 2000);
+    enable(0);
+
+    for (int vf = 0; vf < VFS; vf++) begin
+      ring(extra[vf], 4);
+      cycles(LEND_WINDOW);
+      if (!lend_wanting[vf] || lend_weight != 1 || lend_pool != slots - VFS + vf || lend_target[vf] != lend_pool)
+        fail($sformatf("VF %0d: the bench's weight %0d, pool %0d and target %0d differ from 1, %0d and %0d", vf,
+                       lend_weight, lend_pool, lend_target[vf], slots - VFS + vf, slots - VFS + vf));
+      lend_expect_state(vf);
+      lend_expect_pool(slots - VFS + vf, 1);
+      if (vf > 0) lend_expect_allowance(vf - 1, 0);
+      set_share(vf, 0);
+    end
+    note($sformatf("allowances of %0d to %0d reached by one wanting VF at a time", slots - VFS, slots - 1));
+
+    release_work(holders);
+    set_shares(values);
+    lend_set(0);
+    enable(1);
+    quiesce(30000);
+    any_descriptor = 0;
+  endtask
+
+  // lend_counters: a lender takes its slot back and a borrower takes it again when it runs dry, in rounds
+  task automatic test_lend_counters();
+    int borrowers [$];
+    int lender [$];
+    int values [VFS];
+    int expected [VFS];
+    int rounds;
+    int start;
+    int queue;
+    logic [31:0] data;
+    queue_block(borrowers, 3, 2, 0, 16);
+    queue_block(lender, 1, 1, 0, 4);
+    program_queues(borrowers);
+    program_queues(lender);
+    values = '{default: 0};
+    values[1] = 1;
+    values[2] = 1;
+    values[3] = (slots - 2) / 2;
+    values[4] = slots - 2 - values[3];
+    configure(values, 4000, 15);
+    enable(1);
+    hold_and_ring(borrowers, 8);
+    expected = '{default: 0};
+    expected[3] = values[3];
+    expected[4] = values[4];
+    wait_held(expected, 4000, "the borrowers did not reach their shares");
+
+    // both borrowers want from the same cycle, so their allowances rise together
+    lend_set(1);
+    expected[3] = values[3] + 1;
+    expected[4] = values[4] + 1;
+    wait_held(expected, 4000, "the borrowers did not fill the slots");
+    lend_expect_steady("filled");
+
+    // each round is one take-back by VF 1 and one borrow of its idle slot
+    start = cycle;
+    rounds = 0;
+    while (rounds < 64) begin
+      queue = lender[rounds % lender.size()];
+      ring(queue, 1);
+      `wait_until(held_slot[queue] >= 0, 2000, $sformatf("round %0d: VF 1 did not take its slot back", rounds))
+      if (!victim_saved[queue] || victim_owner[queue] < 3)
+        fail($sformatf("round %0d: VF 1 was given a slot of VF %0d, save %0d", rounds, victim_owner[queue],
+                       victim_saved[queue]));
+      `wait_until(vf_count[1] == 0, 4000, $sformatf("round %0d: the slot of VF 1 was not borrowed again", rounds))
+      rounds++;
+      if (rounds == 20) begin
+        lend_expect_allowance(3, 1);
+        lend_expect_allowance(1, 0);
+        lend_clear_counter(3);
+      end
+      if (rounds == 40) lend_expect_allowance(3, 1);
+      if (rounds == 50) lend_expect_counts(4, data);
+    end
+    lend_expect_counts(1, data);
+    if (int'(data[15:0]) != take_back_low[1] || take_back_low[1] != take_back_high[1])
+      fail($sformatf("LEND[1] take-back count reads %0d after %0d take-backs", data[15:0], take_back_low[1]));
+    note($sformatf("%0d rounds in %0d cycles: take-back count of VF 1 reads %0d, of 65,535", rounds, cycle - start,
+                   data[15:0]));
+    lend_expect_counts(3, data);
+    note($sformatf("borrow counts reached %0d (VF 3, cleared at round 20) and %0d (VF 4), of 65,535",
+                   data[31:16], saturate(borrow_low[4], BORROW_MAX)));
+
+    // clears while the rounds go on, and one when nothing counts
+    for (int trial = 0; trial < 4; trial++) begin
+      queue = lender[trial % lender.size()];
+      ring(queue, 1);
+      cycles(trial * 37);
+      lend_clear_counter(1);
+      lend_clear_counter(trial % 2 == 0 ? 3 : 4);
+      `wait_until(vf_count[1] == 0 && held_slot[queue] < 0 && !lend_waiting[1], 6000, "a round after a clear stalled")
+      lend_expect_counts(1, data);
+      lend_expect_counts(3, data);
+      lend_expect_counts(4, data);
+    end
+    wait_quiet(50, 2000);
+    lend_clear_counter(1);
+    lend_expect_allowance(1, 0);
+    apb_expect(lend_address(1), 0, '1);
+
+    lend_set(0);
+    release_work(borrowers);
+    quiesce(40000);
+  endtask
+
+  // lend_toggle: LEND set, cleared and set again under traffic, a share write, and each reset alone
+  task automatic test_lend_toggle();
+    int busy [$];
+    int lenders [$];
+    int values [VFS];
+    int borrows;
+    int most_above;
+    logic [31:0] kept [VFS];
+    logic [31:0] data;
+    queue_block(busy, 0, 4, 0, 6);
+    queue_block(lenders, 4, 4, 0, 3);
+    program_queues(busy);
+    program_queues(lenders);
+    even_shares(8, values);
+    configure(values, 2, 31);
+    enable(1);
+    foreach (busy[index]) ring(busy[index], 40);
+    traffic_queues = busy;
+    traffic_percent = 20;
+    traffic_work = 8;
+    traffic_on = 1;
+    cycles(2000);
+
+    lend_set(1);
+    borrows = borrow_events;
+    most_above = 0;
+    for (int step = 0; step < 40; step++) begin
+      cycles(100);
+      for (int vf = 0; vf < 4; vf++) if (vf_count[vf] - share[vf] > most_above) most_above = vf_count[vf] - share[vf];
+    end
+    if (borrow_events == borrows) fail("no borrow in 4000 cycles of traffic with four idle lenders");
+    for (int vf = 0; vf < VFS; vf++) lend_expect_counts(vf, data);
+    note($sformatf("LEND 1: %0d borrows, a busy VF up to %0d slots above its share", borrow_events - borrows,
+                   most_above));
+
+    // a share write under lending
+    values[0] = values[0] - 1;
+    values[8] = 1;
+    set_shares(values);
+    cycles(1000);
+
+    // cleared: counters keep, pool, weight and allowances read 0, and the lent slots go back to the lenders
+    lend_set(0);
+    for (int vf = 0; vf < VFS; vf++) begin
+      lend_expect_counts(vf, kept[vf]);
+      apb_expect(lend_state_address(vf), 0, '1);
+    end
+    lend_expect_pool(0, 0);
+    foreach (lenders[index]) ring(lenders[index], 30);
+    traffic_queues = {busy, lenders};
+    cycles(3000);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_address(vf), kept[vf], '1);
+    `wait_until(vf_count[4] == share[4] && vf_count[5] == share[5] && vf_count[6] == share[6] &&
+                vf_count[7] == share[7], 20000, $sformatf("the lenders did not get their shares back: %s", held_text()))
+    note($sformatf("LEND 0: held %s", held_text()));
+
+    // set again: the lenders run dry and lend once more
+    traffic_queues = busy;
+    cycles(2000);
+    lend_set(1);
+    borrows = borrow_events;
+    cycles(4000);
+    if (borrow_events == borrows) fail("no borrow after LEND was set again");
+    for (int vf = 0; vf < VFS; vf++) lend_expect_counts(vf, data);
+
+    // an APB reset alone keeps lending, a core reset clears it
+    @(posedge apb_pclk);
+    apb_presetn = 0;
+    apb_cycles(6);
+    apb_presetn = 1;
+    apb_cycles(2);
+    apb_expect(CONTROL, 3, '1);
+    for (int vf = 0; vf < 4; vf++) lend_expect_counts(vf, data);
+    traffic_on = 0;
+    restart();
+    apb_expect(CONTROL, 0, '1);
+    apb_expect(LEND_POOL, 0, '1);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_address(vf), 0, '1);
+    for (int vf = 0; vf < VFS; vf++) apb_expect(lend_state_address(vf), 0, '1);
+    note($sformatf("%0d borrows and %0d take-backs in the run", borrow_events, take_back_events));
+  endtask
+
+  // lend_reclaim: lenders get doorbells and take their shares back from a borrower
+  int reclaim_lender [$];
+  int reclaim_second [$];
+  int reclaim_borrower [$];
+  int reclaim_filler [$];
+
+  task automatic reclaim_setup();
+    int values [VFS];
+    int expected [VFS];
+    reclaim_lender.delete();
+    reclaim_second.delete();
+    reclaim_borrower.delete();
+    reclaim_filler.delete();
+    queue_block(reclaim_lender, 0, 1, 0, 8);
+    queue_block(reclaim_second, 3, 1, 0, 2);
+    queue_block(reclaim_borrower, 1, 1, 0, 16);
+    queue_block(reclaim_filler, 2, 1, 0, slots - 12);
+    program_queues(reclaim_lender);
+    program_queues(reclaim_second);
+    program_queues(reclaim_borrower);
+    program_queues(reclaim_filler);
+    values = '{default: 0};
+    values[0] = 6;
+    values[3] = 2;
+    values[1] = 4;
+    values[2] = slots - 12;
+    configure(values, 255, 255);
+    enable(1);
+    hold_and_ring(reclaim_filler, 8);
+    hold_and_ring(reclaim_borrower, 8);
+    lend_set(1);
+    expected = '{default: 0};
+    expected[1] = 12;
+    expected[2] = slots - 12;
+    wait_held(expected, 4000, "the borrower did not take the lenders' slots");
+    wait_quiet(50, 2000);
+    lend_expect_steady("lent");
+  endtask
+
+  task automatic reclaim_probe(int queue);
+    probe(queue, 4);
+    hold_work[queue] = 1;
+  endtask
+
+  function automatic void reclaim_taken(int queue);
+    if (!victim_saved[queue] || victim_owner[queue] != 1)
+      fail($sformatf("queue %0d of a lender took a slot of VF %0d with save %0d, not one of the borrower", queue,
+                     victim_owner[queue], victim_saved[queue]));
+  endfunction
+
+  task automatic test_lend_reclaim();
+    int expected [VFS];
+    int stalled_maps;
+    int responses;
+    int freed;
+    int waited;
+    int queue;
+
+    // one lender, then two at once, then a burst of four doorbells of one lender, each with the job queue empty
+    reclaim_setup();
+    reclaim_probe(reclaim_lender[0]);
+    wait_mapped(reclaim_lender[0], 100);
+    reclaim_taken(reclaim_lender[0]);
+    wait_quiet(50, 2000);
+    `wait_until(!u_pipe.busy() && !u_memory.busy(), 4000, "the first take-back's save did not end")
+    reclaim_probe(reclaim_second[0]);
+    reclaim_probe(reclaim_lender[1]);
+    wait_mapped(reclaim_second[0], 100);
+    wait_mapped(reclaim_lender[1], 100);
+    reclaim_taken(reclaim_second[0]);
+    reclaim_taken(reclaim_lender[1]);
+    wait_quiet(50, 2000);
+    `wait_until(!u_pipe.busy() && !u_memory.busy(), 4000, "the saves of two take-backs did not end")
+    for (int index = 2; index < 6; index++) reclaim_probe(reclaim_lender[index]);
+    for (int index = 2; index < 6; index++) begin
+      wait_mapped(reclaim_lender[index], 100);
+      reclaim_taken(reclaim_lender[index]);
+    end
+    wait_quiet(50, 2000);
+    expected = '{default: 0};
+    expected[0] = 6;
+    expected[3] = 1;
+    expected[1] = 5;
+    expected[2] = slots - 12;
+    if (!held_counts_are(expected)) fail($sformatf("after the take-backs: held %s", held_text()));
+    lend_expect_steady("taken back");
+    if (lend_pool != 1 || lend_weight != 4 || lend_target[1] != 1) fail("the bench's pool, weight or target differ");
+    note($sformatf("%0d take-backs, worst latency %0d cycles", take_back_events, worst_latency));
+
+    // with the job queue full of four saves, a fifth take-back waits for an entry
+    release_work(reclaim_lender);
+    release_work(reclaim_second);
+    release_work(reclaim_borrower);
+    release_work(reclaim_filler);
+    quiesce(30000);
+    restart();
+    reclaim_setup();
+    memory_stall = 1;
+    for (int index = 0; index < 4; index++) begin
+      queue = reclaim_lender[index];
+      ring(queue, 2);
+      hold_work[queue] = 1;
+    end
+    for (int index = 0; index < 4; index++) wait_mapped(reclaim_lender[index], 100);
+    for (int index = 0; index < 4; index++) reclaim_taken(reclaim_lender[index]);
+    queue = reclaim_lender[4];
+    ring(queue, 2);
+    hold_work[queue] = 1;
+    stalled_maps = maps_presented;
+    cycles(400);
+    if (held_slot[queue] >= 0 || maps_presented != stalled_maps)
+      fail("a take-back was mapped while four saves filled the job queue");
+    responses = write_responses;
+    memory_stall = 0;
+    `wait_until(write_responses > responses, 2000, "no write response after memory was released")
+    freed = last_write_response;
+    wait_mapped(queue, 2000);
+    reclaim_taken(queue);
+    waited = cycle - freed;
+    note($sformatf("take-back mapped %0d cycles after the first write response freed a job entry", waited));
+    release_work(reclaim_lender);
+    release_work(reclaim_borrower);
+    release_work(reclaim_filler);
+    lend_set(0);
+    quiesce(30000);
+    $display("FIGURE dispatch_latency_cycles %0d", worst_latency);
+  endtask
+
+  // twelve busy VFs rotate their queues on short slices and borrow the slots outside the shares, while four
+  // lenders go idle and come back, so borrows and take-backs run under saturating demand
+  int workload_lenders [$];
+  int workload_turn;
+  int workload_next_ring;
+  int workload_short;
+
+  // Lender doorbells go out one every 300 cycles, and each busy VF without a waiting queue counts one short cycle.
+  task automatic lend_workload_cycles(int count);
+    repeat (count) begin
+      cycles(1);
+      if (cycle >= workload_next_ring) begin
+        ring(workload_lenders[workload_turn % workload_lenders.size()], 20);
+        workload_turn++;
+        workload_next_ring = cycle + 300;
+      end
+      for (int vf = 4; vf < VFS; vf++) if (!lend_waiting[vf]) workload_short++;
+    end
+  endtask
+
+  task automatic test_lend_workload();
+    int busy [$];
+    int values [VFS];
+    int start;
+    int saves_start;
+    int restores_start;
+    int borrows;
+    int take_backs;
+    int pairs;
+    int interval;
+    localparam int WINDOW = 12000;
+    lend_sticky = 1;
+    lend_wanted = 1;
+    lend_checks = 1;
+    lend_counting = 1;
+
+    workload_lenders.delete();
+    queue_block(workload_lenders, 0, 4, 0, 2);
+    queue_block(busy, 4, VFS - 4, 0, 4);
+    program_queues(workload_lenders);
+    program_queues(busy);
+    values = '{default: 1};
+    for (int vf = 0; vf < 4; vf++) values[vf] = 2;
+    configure(values, 1, 31);
+    enable(1);
+    foreach (busy[index]) ring(busy[index], 4000);
+    traffic_queues = busy;
+    traffic_percent = 25;
+    traffic_work = 8;
+    traffic_on = 1;
+    workload_turn = 0;
+    workload_next_ring = cycle + 300;
+    start = cycle;
+    while (restores_done < 16) begin
+      lend_workload_cycles(1);
+      if (cycle > start + 20000) fail("no world switch during warm-up");
+    end
+
+    start = cycle;
+    saves_start = saves_done;
+    restores_start = restores_done;
+    borrows = borrow_events;
+    take_backs = take_back_events;
+    workload_short = 0;
+    lend_workload_cycles(WINDOW);
+    pairs = saves_done - saves_start;
+    if (restores_done - restores_start < pairs) pairs = restores_done - restores_start;
+    if (pairs == 0) fail("no save and restore pair in the steady window");
+    if (borrow_events == borrows) fail("no borrow in the steady window");
+    if (take_back_events == take_backs) fail("no take-back in the steady window");
+    interval = (cycle - start + pairs / 2) / pairs;
+    $display("FIGURE switch_interval_cycles %0d", interval);
+    note($sformatf("LEND 1: %0d saves, %0d restores, %0d borrows and %0d take-backs in %0d cycles",
+                   saves_done - saves_start, restores_done - restores_start, borrow_events - borrows,
+                   take_back_events - take_backs, cycle - start));
+    note($sformatf("busy VFs without a waiting queue in %0d of %0d VF cycles", workload_short, WINDOW * (VFS - 4)));
+
+    // the figure stands for the sequencer only while the busy VFs keep queues waiting
+    if (workload_short * 20 > WINDOW * (VFS - 4))
+      fail($sformatf("busy VFs had no waiting queue in %0d VF cycles, so the window is not saturated", workload_short));
+    if (interval > SWITCH_BOUND) fail($sformatf("one save and restore pair every %0d cycles", interval));
+    traffic_on = 0;
+    quiesce(40000);
+  endtask
+
+  // +lend sets CONTROL bit 1 with bit 0 from the start, for the first test of the run
+  initial begin
+    if ($test$plusargs("lend")) begin
+      lend_sticky = 1;
+      lend_wanted = 1;
+      lend_checks = 1;
+    end
+  end
+
+  // Each run is a process of its own, woken by final_test, so that the simulator keeps the code of each
+  // run out of the one coroutine of the base runs, whose compile time grows steeply with its size.
+  string final_name;
+  event final_go;
+  bit final_busy;
+
+  task automatic final_test(string name);
+    if (!(name inside {"lend_off", "lend_weighted", "lend_counters", "lend_toggle", "lend_reclaim", "lend_workload"}))
+      fail($sformatf("unknown test %s", name));
+    final_name = name;
+    final_busy = 1;
+    ->final_go;
+    wait (!final_busy);
+  endtask
+
+  initial forever begin
+    @(final_go);
+    if (final_name == "lend_off") begin
+      test_lend_off();
+      final_busy = 0;
+    end
+  end
+
+  initial forever begin
+    @(final_go);
+    if (final_name == "lend_weighted") begin
+      test_lend_weighted();
+      final_busy = 0;
+    end
+  end
+
+  initial forever begin
+    @(final_go);
+    if (final_name == "lend_counters") begin
+      test_lend_counters();
+      final_busy = 0;
+    end
+  end
+
+  initial forever begin
+    @(final_go);
+    if (final_name == "lend_toggle") begin
+      test_lend_toggle();
+      final_busy = 0;
+    end
+  end
+
+  initial forever begin
+    @(final_go);
+    if (final_name == "lend_reclaim") begin
+      test_lend_reclaim();
+      final_busy = 0;
+    end
+  end
+
+  initial forever begin
+    @(final_go);
+    if (final_name == "lend_workload") begin
+      test_lend_workload();
+      final_busy = 0;
+    end
+  end
+
+  // +then=NAME runs a second test after a core reset, so that the final bench keeps every base test within its
+  // number of runs. Like a run of its own with +seed=(seed + 1), it starts from the default neighbour settings and
+  // draws from the next seed.
+  bit final_more;
+  bit final_second;
+
+  task automatic final_sequel();
+    string name;
+    final_more = 0;
+    if (final_second || !$value$plusargs("then=%s", name)) return;
+    final_second = 1;
+    final_more = 1;
+    traffic_on = 0;
+    lend_sticky = 0;
+    default_knobs();
+    restart();
+    random_state = (seed + 1) * 32'h9E37_79B9 + 32'h6A09_E667;
+    note($sformatf("test %s after a core reset, seed %0d", name, seed + 1));
+    test_name = name;
+  endtask
diff -ruN a/tb/pipe_model.sv b/tb/pipe_model.sv
--- a/tb/pipe_model.sv
+++ b/tb/pipe_model.sv
@@ -352,6 +352,8 @@
                      save_outstanding[slot] ? ", saving" : "", idle_reported[slot] ? ", reported idle" : "");
   endfunction
 
+  `include "lending_pipe.svh"
+
   function automatic void map_accepted();
     int slot;
     int queue;
@@ -381,7 +383,7 @@
     if (restore_left[slot] > 0 || save_outstanding[slot])
       fail($sformatf("slot %0d chosen again while its previous switch is still in progress", slot));
     if (dsp_save && !occupied[slot]) fail($sformatf("map to empty slot %0d asks for a save", slot));
-    if (dsp_save && present_cycle < budget_end[slot])
+    if (dsp_save && present_cycle < budget_end[slot] && !lend_take_back(slot, vf))
       fail($sformatf("slot %0d saved %0d cycles after its switch ended, before its budget could run out", slot,
                      present_cycle - switch_end[slot]));
     if (!dsp_save && occupied[slot]) begin
@@ -390,7 +392,8 @@
       if (!idle_reported[slot])
         fail($sformatf("slot %0d unmapped without a save before the pipe reported it idle", slot));
     end
-    check_victim(slot, queue, dsp_save);
+    if (lend_checks) lend_check_victim(slot, queue, dsp_save);
+    else check_victim(slot, queue, dsp_save);
 
     last_victim = slot;
     last_owner = occupied[slot] ? vf_of(slot_queue[slot]) : -1;
