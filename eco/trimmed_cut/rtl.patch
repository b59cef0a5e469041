diff --git a/rtl/spray_path_update.sv b/rtl/spray_path_update.sv
index 5564109..272ed39 100644
--- a/rtl/spray_path_update.sv
+++ b/rtl/spray_path_update.sv
@@ -125,6 +125,7 @@ module spray_path_update
   logic [7:0] srtt_new;
   logic risen;
   logic flow_wide;
+  logic weight_held;
   logic cut;
   logic [11:0] weight_cut;
   logic cut_below_floor;
@@ -311,6 +312,9 @@ module spray_path_update
   assign flow_wide = run & (risen_above_half | (risen_half & risen));
   assign cut = update_event.ecn | update_event.trimmed | risen;
 
+  // A trimmed acknowledgment cuts its path's weight also under flow-wide congestion
+  assign weight_held = flow_wide & ~update_event.trimmed;
+
   assign weight_cut = weight - (weight >> cfg.weight_cut_shift);
   assign cut_below_floor = weight_cut < cfg.weight_floor;
   assign weight_cut_held = (cut_below_floor & few_active) ? cfg.weight_floor : weight_cut;
@@ -318,7 +322,7 @@ module spray_path_update
   assign weight_raised = weight_sum[12] ? 12'hFFF : weight_sum[11:0];
 
   always_comb begin
-    if (!run || flow_wide) begin
+    if (!run || weight_held) begin
       weight_new = weight;
     end else if (cut) begin
       weight_new = weight_cut_held;
@@ -328,7 +332,7 @@ module spray_path_update
   end
 
   // A raise never takes an active path below the floor, so only an unheld cut drains it
-  assign draining_after = run ? (~flow_wide & cut & cut_below_floor & ~few_active) : ~active;
+  assign draining_after = run ? (~weight_held & cut & cut_below_floor & ~few_active) : ~active;
 
   // Rate
   assign rate_cut = rate - (rate >> cfg.rate_cut_shift);
diff --git a/rtl/spray_registers.sv b/rtl/spray_registers.sv
index 7fae48e..c7786eb 100644
--- a/rtl/spray_registers.sv
+++ b/rtl/spray_registers.sv
@@ -35,7 +35,7 @@ module spray_registers
   localparam int COUNTERS = 9;
   localparam int FIRST_GATED = 6;
 
-  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(PATHS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(PATHS), 8'h02};
 
   config_t config_word;
   logic [3:0] rtt_shift_value;
diff --git a/tb/spray_model.sv b/tb/spray_model.sv
index 3adc283..39fb083 100644
--- a/tb/spray_model.sv
+++ b/tb/spray_model.sv
@@ -42,7 +42,7 @@ package spray_model_pkg;
   localparam bit [31:0] RESET_REORDER = 32'h0000_0020;
   localparam bit [31:0] RESET_ENTROPY = 32'h0000_0000;
 
-  localparam bit [31:0] ID_VALUE = {16'h5350, 8'(PATHS), 8'h01};
+  localparam bit [31:0] ID_VALUE = {16'h5350, 8'(PATHS), 8'h02};
 
   function automatic bit [31:0] register_mask(bit [15:0] addr);
     case (addr)
@@ -253,6 +253,7 @@ package spray_model_pkg;
     longint offsets_learned;
     longint flow_cuts;
     longint weight_cuts;
+    longint trimmed_flow_wide_cuts;
     longint holes;
     longint trims;
     longint stale_acks;
@@ -285,6 +286,7 @@ package spray_model_pkg;
       offsets_learned = 0;
       flow_cuts = 0;
       weight_cuts = 0;
+      trimmed_flow_wide_cuts = 0;
       holes = 0;
       trims = 0;
       stale_acks = 0;
@@ -658,19 +660,25 @@ package spray_model_pkg;
     function void update_path(flow_state s, spray_event e, int r);
       int p = e.path;
       settings_t cfg = e.cfg;
+      bit flow_wide;
       if (s.srtt[p] == 0) s.srtt[p] = r;
       else s.srtt[p] = s.srtt[p] + ((r - s.srtt[p]) >>> cfg.srtt_shift);
 
-      if (s.risen_count(cfg) > PATHS / 2) begin
+      flow_wide = s.risen_count(cfg) > PATHS / 2;
+      if (flow_wide) begin
         int cut = s.rate - (s.rate >> cfg.rate_cut_shift);
         s.rate = cut > cfg.rate_min ? cut : cfg.rate_min;
         flow_cuts++;
-      end else if (e.ecn || e.trimmed || s.risen(p, cfg)) begin
+      end
+
+      // Under flow-wide congestion only a trimmed acknowledgment changes a weight
+      if (e.trimmed || (!flow_wide && (e.ecn || s.risen(p, cfg)))) begin
         int cut = s.weight[p] - (s.weight[p] >> cfg.weight_cut_shift);
         if (cut < cfg.weight_floor && s.active_count(cfg) <= 4) cut = cfg.weight_floor;
+        if (flow_wide) trimmed_flow_wide_cuts++;
         s.weight[p] = cut;
         weight_cuts++;
-      end else begin
+      end else if (!flow_wide) begin
         s.weight[p] = s.weight[p] + cfg.weight_step > 4095 ? 4095 : s.weight[p] + cfg.weight_step;
         s.rate = s.rate + cfg.rate_step > 255 ? 255 : s.rate + cfg.rate_step;
       end
diff --git a/tb/spray_tb.sv b/tb/spray_tb.sv
index 965ae08..0536f70 100644
--- a/tb/spray_tb.sv
+++ b/tb/spray_tb.sv
@@ -132,6 +132,7 @@ module spray_tb;
 
   // Decisions seen, by flow and PSN
   int decision_path[longint];
+  bit [63:0] decision_data[longint];
   int decision_count[longint];
   longint accept_cycle[longint];
   longint last_result[RESULT_PORTS];
@@ -237,6 +238,7 @@ module spray_tb;
         if (done > done_seq[flow % SLICES]) done_seq[flow % SLICES] = done;
       end
       decision_path[k] = int'(word.path);
+      decision_data[k] = data;
       decision_count[k] = decision_count.exists(k) ? decision_count[k] + 1 : 1;
       if (measure_latency && accept_cycle.exists(k)) begin
         int latency = int'(cycle - accept_cycle[k] - 1);
@@ -1103,7 +1105,13 @@ module spray_tb;
     reroute_repeatedly(60);
     reroute_two_behind(SLICES * 63, SLICES * 64);
     old_route(61);
+    trimmed_until_reroute(57);
+    trimmed_at_floor(63);
     settle();
+    $display("FIGURE trimmed_flow_wide_cuts %0d", model.trimmed_flow_wide_cuts);
+    if (model.trimmed_flow_wide_cuts == 0)
+      fail("no trimmed acknowledgment cut a weight under flow-wide congestion");
+    check_counters("after the paths");
   endtask
 
   task automatic set_config(bit [15:0] addr, bit [31:0] value);
@@ -1236,6 +1244,206 @@ module spray_tb;
     set_config(ADDR_WEIGHT, RESET_WEIGHT);
   endtask
 
+  // Trimmed acknowledgments under flow-wide congestion
+  function automatic decision_word_t decision_of(int flow, longint psn);
+    longint k = key(flow, psn);
+    if (!decision_data.exists(k)) begin
+      fail($sformatf("no decision for flow %0d psn %0d", flow, psn));
+      return '0;
+    end
+    return decision_data[k];
+  endfunction
+
+  function automatic int count_on(int flow, int path, longint psns[$]);
+    int count = 0;
+    foreach (psns[j]) if (path_of(flow, psns[j]) == path) count++;
+    return count;
+  endfunction
+
+  // The oldest packet of the list on the path, taken out of it
+  function automatic longint take_on(int flow, int path, ref longint psns[$]);
+    foreach (psns[j])
+      if (path_of(flow, psns[j]) == path) begin
+        longint psn = psns[j];
+        psns.delete(j);
+        return psn;
+      end
+    fail($sformatf("flow %0d: no packet left on path %0d", flow, path));
+    return psns.size() > 0 ? psns[0] : 0;
+  endfunction
+
+  // Trimmed cuts that take a weight below the floor
+  function automatic int cuts_to_drain(int weight);
+    int cuts = 0;
+    for (int w = weight; w >= cfg_now.weight_floor && cuts < 16; w -= w >> cfg_now.weight_cut_shift)
+      cuts++;
+    return cuts;
+  endfunction
+
+  // Six active paths, all but path 0 risen. Back-to-back trimmed acknowledgments cut the last two
+  // paths to rise until they drain. The first keeps packets in flight past its drain and is
+  // rerouted by a later one. The second drains and is rerouted by the same acknowledgment, which
+  // leaves too few risen paths for flow-wide congestion.
+  task automatic trimmed_until_reroute(int flow);
+    longint start = 21000;
+    longint psn = start + 7 * PATHS;
+    longint sent[$];
+    longint burst[$];
+    int rising[$];
+    int targets[2] = '{PATHS - 2, PATHS - 1};
+    int calm = 0;
+    bit [15:0] old_entropy[2];
+    bit seen[2] = '{0, 0};
+    bit still_wide = PATHS - 3 > PATHS / 2;
+    longint at;
+    decision_word_t word;
+    set_config(ADDR_RTT, 32'h0010_0104);
+    open_flow(flow, start, 7 * PATHS);
+    for (longint j = start; j < psn; j++) sent.push_back(j);
+    for (int p = 1; p < PATHS; p++) rising.push_back(p);
+    for (int p = 0; p < PATHS; p++)
+      if (count_on(flow, p, sent) < (p == targets[0] ? 6 : p == targets[1] ? 5 : 3)) begin
+        fail($sformatf("flow %0d: path %0d took only %0d packets", flow, p, count_on(flow, p, sent)));
+        return;
+      end
+    foreach (targets[t])
+      foreach (sent[j])
+        if (path_of(flow, sent[j]) == targets[t]) begin
+          word = decision_of(flow, sent[j]);
+          old_entropy[t] = word.entropy;
+          break;
+        end
+
+    // Base RTT on path 0, then the rises, the targets last at full weight
+    ack_psn(0, flow, take_on(flow, calm, sent), start, 10);
+    drain();
+    foreach (rising[j]) begin
+      ack_psn(j % 2, flow, take_on(flow, rising[j], sent), start, 40);
+      drain();
+    end
+    tx_and_wait(0, flow, psn);
+    word = decision_of(flow, psn);
+    if (!word.congested)
+      fail($sformatf("flow %0d psn %0d not congested with %0d paths risen", flow, psn, rising.size()));
+    sent.push_back(psn);
+    psn++;
+
+    // A mark and clean acknowledgments, which change no weight here. The second target keeps as
+    // many packets in flight as it takes cuts to drain.
+    ack_psn(1, flow, take_on(flow, rising[0], sent), start, 40, 1);
+    ack_psn(0, flow, take_on(flow, calm, sent), start, 10);
+    while (count_on(flow, targets[1], sent) > cuts_to_drain(model.weight_of(flow, targets[1])))
+      ack_psn(1, flow, take_on(flow, targets[1], sent), start, 40);
+    drain();
+
+    // Each target's packets in flight trimmed, the first two a cycle, the second one a cycle
+    foreach (targets[t]) begin
+      burst.delete();
+      while (count_on(flow, targets[t], sent) > 0) burst.push_back(take_on(flow, targets[t], sent));
+      at = cycle + 4;
+      foreach (burst[j])
+        send_ack(j % 2, flow, burst[j], cum_of(flow, start), targets[t], 40, 0, 1,
+                 t == 0 ? at + j / 2 : at + j);
+      settle();
+      if (model.weight_of(flow, targets[t]) != cfg_now.weight_init ||
+          model.inflight_of(flow, targets[t]) != 0)
+        fail($sformatf("flow %0d path %0d not rerouted after %0d trimmed acknowledgments", flow,
+                       targets[t], burst.size()));
+    end
+
+    // Both rerouted paths chosen with new routes, and the flow no longer congested
+    for (int j = 0; j < 2 * PATHS && !(seen[0] && seen[1]); j++) begin
+      tx_and_wait(j % 2, flow, psn);
+      word = decision_of(flow, psn);
+      if (word.congested != still_wide)
+        fail($sformatf("flow %0d psn %0d congested %0d after paths %0d and %0d drained", flow, psn,
+                       word.congested, targets[0], targets[1]));
+      foreach (targets[t])
+        if (word.path == targets[t] && !seen[t]) begin
+          seen[t] = 1;
+          if (word.entropy == old_entropy[t])
+            fail($sformatf("flow %0d path %0d kept entropy %h", flow, targets[t], old_entropy[t]));
+        end
+      sent.push_back(psn);
+      psn++;
+    end
+    if (!(seen[0] && seen[1])) fail($sformatf("flow %0d: a rerouted path was never chosen", flow));
+
+    // Congestion over: a clean acknowledgment raises again and a mark cuts again
+    ack_psn(0, flow, take_on(flow, calm, sent), start, 10);
+    ack_psn(1, flow, take_on(flow, rising[0], sent), start, 40, 1);
+    drain();
+    tx_and_wait(0, flow, psn);
+    set_config(ADDR_RTT, RESET_RTT);
+  endtask
+
+  // Four active paths, all risen. Each trimmed cut of one path stops at weight_floor, one a cycle,
+  // and the path is still chosen.
+  task automatic trimmed_at_floor(int flow);
+    longint start = 24000;
+    longint psn = start + 5 * PATHS;
+    longint sent[$];
+    longint burst[$];
+    int target = 3;
+    bit chosen = 0;
+    longint at;
+    decision_word_t word;
+    set_config(ADDR_WEIGHT, 32'h07D0_0800);
+    set_config(ADDR_RTT, 32'h0010_0104);
+    open_flow(flow, start, 5 * PATHS);
+    for (longint j = start; j < psn; j++) sent.push_back(j);
+    for (int p = 0; p < PATHS; p++)
+      if (count_on(flow, p, sent) < (p == target ? 3 : 2)) begin
+        fail($sformatf("flow %0d: path %0d took only %0d packets", flow, p, count_on(flow, p, sent)));
+        return;
+      end
+
+    // Paths 4 and up marked below the floor with a packet left in flight, so they stay drained
+    for (int p = 4; p < PATHS; p++) ack_psn(p % 2, flow, take_on(flow, p, sent), start, 10, 1);
+    drain();
+    for (int p = 0; p < 4; p++) begin
+      ack_psn(p % 2, flow, take_on(flow, p, sent), start, 40);
+      drain();
+    end
+
+    // The target's packets in flight trimmed, one a cycle
+    while (count_on(flow, target, sent) > 0) burst.push_back(take_on(flow, target, sent));
+    at = cycle + 4;
+    foreach (burst[j]) send_ack(0, flow, burst[j], cum_of(flow, start), target, 40, 0, 1, at + j);
+    settle();
+    if (model.weight_of(flow, target) != cfg_now.weight_floor)
+      fail($sformatf("flow %0d path %0d weight %0d after its trimmed cuts, expected the floor %0d", flow,
+                     target, model.weight_of(flow, target), cfg_now.weight_floor));
+
+    // Still chosen. A packet in flight then counts 16, so that path 0 with none out beats the target
+    // at the floor with one out, where an uncut weight of 2048 would not.
+    set_config(ADDR_WEIGHT_STEP, 32'h0401_0010);
+    for (int j = 0; j < 4 && !chosen; j++) begin
+      tx_and_wait(j % 2, flow, psn);
+      word = decision_of(flow, psn);
+      if (!word.congested)
+        fail($sformatf("flow %0d psn %0d not congested with four paths risen", flow, psn));
+      sent.push_back(psn);
+      psn++;
+      chosen = word.path == target;
+    end
+    if (!chosen) fail($sformatf("flow %0d: path %0d at the floor never chosen", flow, target));
+    while (count_on(flow, 0, sent) > 0) ack_psn(1, flow, take_on(flow, 0, sent), start, 40);
+    settle();
+    if (model.inflight_of(flow, target) == 1 && model.inflight_of(flow, 0) == 0) begin
+      tx_and_wait(0, flow, psn);
+      if (path_of(flow, psn) != 0)
+        fail($sformatf("flow %0d psn %0d took path %0d over path 0 with nothing in flight", flow, psn,
+                       path_of(flow, psn)));
+    end else begin
+      fail($sformatf("flow %0d: %0d in flight on path %0d and %0d on path 0, expected 1 and 0", flow,
+                     model.inflight_of(flow, target), target, model.inflight_of(flow, 0)));
+    end
+    set_config(ADDR_WEIGHT_STEP, RESET_WEIGHT_STEP);
+    set_config(ADDR_WEIGHT, RESET_WEIGHT);
+    set_config(ADDR_RTT, RESET_RTT);
+  endtask
+
   // Acknowledgments from a path's old route after it drained and was rerouted
   task automatic old_route(int flow);
     longint start = 15000;
@@ -2208,9 +2416,10 @@ module spray_tb;
   endtask
 
   function automatic void conclude();
-    $display("stats: %0d decisions and %0d retransmit requests checked, %0d reroutes, %0d offsets learned, %0d rate cuts, %0d weight cuts, %0d holes, %0d trims, %0d stale acks, lookback %0d/%0d/%0d, %0d rotations, %0d offsets predicted, %0d cycles",
+    $display("stats: %0d decisions and %0d retransmit requests checked, %0d reroutes, %0d offsets learned, %0d rate cuts, %0d weight cuts (%0d trimmed under flow-wide congestion), %0d holes, %0d trims, %0d stale acks, lookback %0d/%0d/%0d, %0d rotations, %0d offsets predicted, %0d cycles",
              model.decisions_checked, model.retransmits_checked, model.reroutes, model.offsets_learned,
-             model.flow_cuts, model.weight_cuts, model.holes, model.trims, model.stale_acks,
+             model.flow_cuts, model.weight_cuts, model.trimmed_flow_wide_cuts, model.holes, model.trims,
+             model.stale_acks,
              model.lookback_used[0], model.lookback_used[1], model.lookback_used[2], model.rotations_checked,
              model.offsets_predicted, cycle);
     if (model.errors != 0) begin
