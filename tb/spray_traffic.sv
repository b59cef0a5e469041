// Port pipelines, fabric and receivers for the random and workload runs
package spray_traffic_pkg;
  import spray_pkg::*;
  import spray_model_pkg::*;

  class spray_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 32'(n));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  class packet;
    int path = 0;
    bit busy = 0;
    bit acked = 0;
    bit received = 0;
    longint sent_cycle = 0;
  endclass

  class flow_traffic;
    bit opened = 0;
    int generation = 0;
    longint next_psn = 0;
    longint highest_cum = 0;
    longint receiver_cum = 0;
    longint last_progress = 0;
    int rtt_base = 20;
    int presented = 0;
    int acks_presented = 0;
    longint presented_cycle = -1;
    packet packets[longint];
  endclass

  class ack_note;
    int flow = 0;
    int generation = 0;
    longint psn = 0;
    longint cum_psn = 0;
    int path = 0;
    bit [31:0] send_ts = '0;
    bit [31:0] ack_ts = '0;
    bit ecn = 0;
    bit trimmed = 0;
    bit [15:0] entropy = '0;
  endclass

  class sent_note;
    int generation = 0;
    longint psn = 0;
  endclass

  class retx_note;
    int flow = 0;
    int generation = 0;
    longint psn = 0;
  endclass

  class spray_traffic;
    spray_random random;
    flow_traffic flows[FLOWS];
    sent_note sent[2][FLOWS][$];
    retx_note retx_queue[$];
    ack_note wheel[1024][$];
    ack_note arrivals[64][$];
    ack_note ready_acks[$];
    int flow_list[$];
    int hot_list[$];
    int rr_index;
    longint now;

    // Knobs
    bit round_robin;
    int burst;
    int burst_count;
    int window;
    int hot_per_mille;
    int loss_per_mille;
    int trim_per_mille;
    int ecn_per_mille;
    int duplicate_per_mille;
    int reopen_per_mille;
    int delay_min;
    int delay_max;
    int late_per_mille;
    int slow_per_mille;
    int ack_fifo;
    int hot_route_per_mille;
    int episode_per_mille;
    int timer_cycles;
    int rtt_shift;
    bit sends_new;

    // Counts
    longint opens;
    longint new_packets;
    longint retransmissions;
    longint losses;
    longint trims;
    longint duplicates;
    longint dropped_acks;
    longint requests_ignored;

    function new(longint seed);
      random = new(seed);
      for (int f = 0; f < FLOWS; f++) begin
        flows[f] = new();
        flows[f].generation = 0;
      end
      round_robin = 0;
      burst = 1;
      burst_count = 0;
      window = 256;
      hot_per_mille = 300;
      loss_per_mille = 20;
      trim_per_mille = 10;
      ecn_per_mille = 30;
      duplicate_per_mille = 10;
      reopen_per_mille = 1;
      delay_min = 2;
      delay_max = 60;
      late_per_mille = 5;
      slow_per_mille = 40;
      ack_fifo = 0;
      hot_route_per_mille = 150;
      episode_per_mille = 100;
      timer_cycles = 600;
      rtt_shift = 4;
      sends_new = 1;
      rr_index = 0;
      now = 0;
      opens = 0;
      new_packets = 0;
      retransmissions = 0;
      losses = 0;
      trims = 0;
      duplicates = 0;
      dropped_acks = 0;
      requests_ignored = 0;
      reset();
    endfunction

    // Core reset: the port pipelines write off every flow
    function void reset();
      for (int f = 0; f < FLOWS; f++) begin
        flows[f].opened = 0;
        flows[f].generation++;
        flows[f].packets.delete();
        flows[f].presented = 0;
        flows[f].acks_presented = 0;
        flows[f].presented_cycle = -1;
        for (int port = 0; port < 2; port++) sent[port][f].delete();
      end
      retx_queue.delete();
      ready_acks.delete();
      for (int slot = 0; slot < 1024; slot++) wheel[slot].delete();
      for (int slot = 0; slot < 64; slot++) arrivals[slot].delete();
    endfunction

    function void use_flows(int first, int count, int hot);
      flow_list.delete();
      hot_list.delete();
      for (int j = 0; j < count; j++) flow_list.push_back((first + j) % FLOWS);
      for (int j = 0; j < hot; j++) hot_list.push_back(flow_list[random.below(count)]);
    endfunction

    function longint wire_to_abs(flow_traffic t, bit [23:0] psn);
      longint delta = longint'((psn - t.highest_cum[23:0]) & 24'hFF_FFFF);
      if (delta >= 64'sd8388608) delta -= 64'sd16777216;
      return t.highest_cum + delta;
    endfunction

    // Route delay from the entropy, so that a reroute changes it
    function int route_rtt(int flow, bit [15:0] entropy);
      flow_traffic t = flows[flow];
      bit [31:0] hash = {entropy, entropy} * 32'h9E37_79B1;
      int rtt = t.rtt_base + int'(hash[31:29]);
      if (int'(hash[20:11]) < hot_route_per_mille) rtt += 24 + int'(hash[7:4]);
      if (((now >> 11) + flow) % 1000 < episode_per_mille) rtt += 40;
      return rtt + random.below(3);
    endfunction

    function void schedule(ack_note a, int delay);
      wheel[(now + delay) & 1023].push_back(a);
    endfunction

    function void tick(longint cycle);
      int slot;
      now = cycle;
      slot = int'(cycle & 1023);
      while (wheel[slot].size() > 0) ready_acks.push_back(wheel[slot].pop_front());
      while (arrivals[slot & 63].size() > 0) begin
        ack_note late = arrivals[slot & 63].pop_front();
        if (late.generation == flows[late.flow].generation && flows[late.flow].packets.exists(late.psn))
          arrive(late.flow, late.psn, late.path, late.entropy);
      end
      if (flow_list.size() > 0) begin
        int index = int'(cycle % longint'(flow_list.size()));
        int flow = flow_list[index];
        check_timer(flow);
      end
    endfunction

    // Retransmission timer: the oldest unacknowledged packet after a quiet spell
    function void check_timer(int flow);
      flow_traffic t = flows[flow];
      if (!t.opened || timer_cycles == 0 || now - t.last_progress < timer_cycles) return;
      for (longint psn = t.highest_cum; psn < t.next_psn; psn++) begin
        if (!t.packets.exists(psn)) continue;
        if (t.packets[psn].acked) continue;
        if (!t.packets[psn].busy) queue_retx(flow, psn);
        break;
      end
      t.last_progress = now;
    endfunction

    function void queue_retx(int flow, longint psn);
      retx_note r = new();
      r.flow = flow;
      r.generation = flows[flow].generation;
      r.psn = psn;
      flows[flow].packets[psn].busy = 1;
      retx_queue.push_back(r);
    endfunction

    function int pick_flow(int port);
      for (int attempt = 0; attempt < 8; attempt++) begin
        int flow;
        flow_traffic t;
        if (round_robin) begin
          flow = flow_list[rr_index];
          burst_count++;
          if (burst_count >= burst || attempt > 0) begin
            rr_index = (rr_index + 1) % flow_list.size();
            burst_count = 0;
          end
        end else if (hot_list.size() > 0 && random.chance(hot_per_mille)) begin
          flow = hot_list[random.below(hot_list.size())];
        end else begin
          flow = flow_list[random.below(flow_list.size())];
        end
        t = flows[flow];
        // Keep new PSNs in processing order across the two ports
        if (t.presented > 0 && !(port == 1 && t.presented_cycle == now)) continue;
        if (!t.opened) return flow;
        if (!sends_new) continue;
        if (t.next_psn < t.highest_cum + window) return flow;
      end
      return -1;
    endfunction

    function bit [63:0] tx_word(int flow, longint psn, bit retx, int avoid_path, bit open);
      txreq_word_t word = '0;
      word.flow = flow[9:0];
      word.psn = psn[23:0];
      word.retx = retx;
      word.avoid_path = retx ? avoid_path[3:0] : 4'(random.below(16));
      word.open = open;
      word.reserved = 24'(random.next());
      return word;
    endfunction

    function bit make_tx(int port, output bit [63:0] word);
      int flow;
      flow_traffic t;
      packet p;
      while (retx_queue.size() > 0) begin
        retx_note r = retx_queue.pop_front();
        t = flows[r.flow];
        if (r.generation != t.generation || !t.packets.exists(r.psn)) continue;
        p = t.packets[r.psn];
        if (p.acked || r.psn < t.highest_cum - 2000) begin
          p.busy = 0;
          continue;
        end
        if (t.presented > 0 && !(port == 1 && t.presented_cycle == now)) begin
          retx_queue.push_back(r);
          break;
        end
        word = tx_word(r.flow, r.psn, 1'b1, p.path, 1'b0);
        t.presented++;
        t.presented_cycle = now;
        retransmissions++;
        return 1;
      end

      flow = pick_flow(port);
      if (flow < 0) return 0;
      t = flows[flow];
      if (!t.opened || (t.acks_presented == 0 && random.chance(reopen_per_mille))) begin
        longint start = longint'(random.next() & 32'hFF_FFFF);
        if (random.chance(300)) start = 24'hFF_FFFF - random.below(300);
        else if (random.chance(300)) start = (start & ~64'hFFF) + 4096 - random.below(200);
        t.generation++;
        t.packets.delete();
        t.opened = 1;
        t.highest_cum = start;
        t.receiver_cum = start;
        t.next_psn = start + 1;
        t.last_progress = now;
        t.rtt_base = random.between(4, 60);
        p = new();
        p.busy = 1;
        t.packets[start] = p;
        word = tx_word(flow, start, 1'b0, 0, 1'b1);
        opens++;
      end else begin
        p = new();
        p.busy = 1;
        t.packets[t.next_psn] = p;
        word = tx_word(flow, t.next_psn, 1'b0, 0, 1'b0);
        t.next_psn++;
        new_packets++;
      end
      t.presented++;
      t.presented_cycle = now;
      return 1;
    endfunction

    function void tx_accepted(int port, bit [63:0] data);
      txreq_word_t word = data;
      flow_traffic t = flows[word.flow];
      sent_note s = new();
      s.generation = t.generation;
      s.psn = wire_to_abs(t, word.psn);
      sent[port][word.flow].push_back(s);
      if (t.presented > 0) t.presented--;
    endfunction

    function void on_decision(int port, bit [63:0] data);
      decision_word_t word = data;
      int flow = int'(word.flow);
      flow_traffic t = flows[flow];
      sent_note s;
      packet p;
      if (sent[port][flow].size() == 0) return;
      s = sent[port][flow].pop_front();
      if (s.generation != t.generation || !t.packets.exists(s.psn)) return;
      p = t.packets[s.psn];
      p.busy = 0;
      p.path = int'(word.path);
      p.sent_cycle = now;
      deliver(flow, s.psn, word);
    endfunction

    // Fabric and receiver: a slow packet reaches the receiver after later ones
    function void deliver(int flow, longint psn, decision_word_t word);
      if (random.chance(loss_per_mille)) begin
        losses++;
        return;
      end
      if (random.chance(slow_per_mille)) begin
        ack_note late = new();
        late.flow = flow;
        late.generation = flows[flow].generation;
        late.psn = psn;
        late.path = int'(word.path);
        late.entropy = word.entropy;
        arrivals[(now + random.between(4, 60)) & 63].push_back(late);
        return;
      end
      arrive(flow, psn, int'(word.path), word.entropy);
    endfunction

    function void arrive(int flow, longint psn, int path, bit [15:0] entropy);
      flow_traffic t = flows[flow];
      ack_note a;
      int rtt;
      bit [31:0] spread;
      a = new();
      a.flow = flow;
      a.generation = t.generation;
      a.psn = psn;
      a.path = path;
      rtt = route_rtt(flow, entropy);
      if (random.chance(5)) rtt = 300;
      spread = rtt_shift == 0 ? 0 : random.next() & ((32'd1 << rtt_shift) - 1);
      a.send_ts = random.next();
      a.ack_ts = a.send_ts + (32'(rtt) << rtt_shift) + spread;
      a.ecn = random.chance(rtt > t.rtt_base + 20 ? 300 : ecn_per_mille);
      a.trimmed = random.chance(trim_per_mille);
      if (a.trimmed) begin
        trims++;
        a.ecn = 0;
      end else begin
        t.packets[psn].received = 1;
        while (t.packets.exists(t.receiver_cum) && t.packets[t.receiver_cum].received)
          t.receiver_cum++;
      end
      a.cum_psn = t.receiver_cum;
      schedule(a, ack_fifo ? 1 : random.between(delay_min, delay_max));
      if (random.chance(duplicate_per_mille)) begin
        ack_note copy = new();
        copy.flow = a.flow;
        copy.generation = a.generation;
        copy.psn = a.psn;
        copy.cum_psn = a.cum_psn;
        copy.path = a.path;
        copy.send_ts = a.send_ts;
        copy.ack_ts = a.ack_ts + 32'd7;
        copy.ecn = a.ecn;
        copy.trimmed = a.trimmed;
        schedule(copy, random.between(delay_max, 1000));
        duplicates++;
      end
    endfunction

    function bit make_ack(output bit [127:0] word);
      while (ready_acks.size() > 0) begin
        int pick = ack_fifo ? 0 : random.below(ready_acks.size() < 8 ? ready_acks.size() : 8);
        ack_note a = ready_acks[pick];
        flow_traffic t = flows[a.flow];
        ack_word_t w = '0;
        ready_acks.delete(pick);
        if (a.generation != t.generation || a.psn < t.highest_cum - 2000 ||
            a.cum_psn < t.highest_cum - 2000) begin
          dropped_acks++;
          continue;
        end
        w.flow = a.flow[9:0];
        w.psn = a.psn[23:0];
        w.cum_psn = a.cum_psn[23:0];
        w.path = a.path[3:0];
        w.send_ts = a.send_ts;
        w.ack_ts = a.ack_ts;
        w.ecn = a.ecn;
        w.trimmed = a.trimmed;
        word = w;
        t.acks_presented++;
        return 1;
      end
      return 0;
    endfunction

    function void ack_accepted(bit [127:0] data);
      ack_word_t word = data;
      flow_traffic t = flows[word.flow];
      longint psn;
      longint cum;
      if (t.acks_presented > 0) t.acks_presented--;
      if (!t.opened) return;
      psn = wire_to_abs(t, word.psn);
      cum = wire_to_abs(t, word.cum_psn);
      if (!word.trimmed && t.packets.exists(psn)) t.packets[psn].acked = 1;
      if (cum > t.highest_cum) begin
        for (longint old = t.highest_cum - 600; old < cum - 600; old++) t.packets.delete(old);
        t.highest_cum = cum;
      end
      t.last_progress = now;
    endfunction

    function void on_retransmit(bit [63:0] data);
      retransmit_word_t word = data;
      int flow = int'(word.flow);
      flow_traffic t = flows[flow];
      longint psn;
      if (!t.opened) return;
      psn = wire_to_abs(t, word.psn);
      if (!t.packets.exists(psn) || t.packets[psn].acked || t.packets[psn].busy) begin
        requests_ignored++;
        return;
      end
      queue_retx(flow, psn);
    endfunction

    function bit idle();
      return retx_queue.size() == 0;
    endfunction
  endclass
endpackage
