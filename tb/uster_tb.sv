module uster_tb;
  import uster_model_pkg::*;

  localparam int RING = 128;
  localparam int MODEL_LAG = DROP_LATENCY + 1;
  localparam int RELEASE_LAG = 24;
  localparam int WRITE_SETTLE = 200;
  localparam int ERROR_LIMIT = 12;
  localparam int READY_RISE = 7;

  typedef enum int { GEN_RANDOM, GEN_ROUND, GEN_FEED } gen_mode_e;
  typedef enum int { DEQ_HIGH, DEQ_LOW, DEQ_RANDOM, DEQ_PULSE, DEQ_MAC } deq_mode_e;

  typedef struct {
    int port;
    int prio;
    int length;
    longint at;
    int tag;
  } arrival_t;

  typedef struct {
    int port;
    logic [7:0] enable;
    logic [127:0] times;
    longint at;
  } pause_record_t;

  typedef struct {
    logic [63:0] desc;
    int part;
    int ci;
    int tag;
    longint t_hand;
    bit dropped;
    bit dequeued;
    bit final_done;
    bit must_drop;
  } record_t;

  typedef struct {
    longint cycle;
    int part;
    int port;
    logic [7:0] enable;
    logic [7:0] xoff;
    logic [15:0] time_q;
  } pfc_request_t;

  typedef struct {
    longint cycle;
    int part;
    logic [63:0] desc;
  } commit_t;

  // clocks and resets
  realtime period_ns;
  logic clk;
  logic mgmt_clk;
  logic rst_n;
  logic mgmt_rst_n;

  // design ports
  logic [7:0] arr_valid;
  logic [511:0] arr_desc;
  logic [7:0] arr_ready;
  logic [7:0] arr_drop_valid;
  logic [335:0] arr_drop_handle;
  logic [7:0] deq_valid;
  logic [511:0] deq_desc;
  logic [7:0] deq_ready;
  logic [7:0] pfc_rx_valid;
  logic [15:0] pfc_rx_port;
  logic [63:0] pfc_rx_enable;
  logic [1023:0] pfc_rx_time;
  logic [7:0] pfc_tx_valid;
  logic [15:0] pfc_tx_port;
  logic [63:0] pfc_tx_enable;
  logic [63:0] pfc_tx_xoff;
  logic [127:0] pfc_tx_time;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  uster_top dut (
    .clk(clk), .rst_n(rst_n), .mgmt_clk(mgmt_clk), .mgmt_rst_n(mgmt_rst_n),
    .arr_valid(arr_valid), .arr_desc(arr_desc), .arr_ready(arr_ready),
    .arr_drop_valid(arr_drop_valid), .arr_drop_handle(arr_drop_handle),
    .deq_valid(deq_valid), .deq_desc(deq_desc), .deq_ready(deq_ready),
    .pfc_rx_valid(pfc_rx_valid), .pfc_rx_port(pfc_rx_port), .pfc_rx_enable(pfc_rx_enable),
    .pfc_rx_time(pfc_rx_time),
    .pfc_tx_valid(pfc_tx_valid), .pfc_tx_port(pfc_tx_port), .pfc_tx_enable(pfc_tx_enable),
    .pfc_tx_xoff(pfc_tx_xoff), .pfc_tx_time(pfc_tx_time),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  uster_model model;

  // run state
  string test_name;
  int unsigned seed;
  int errors;
  longint cycle;
  longint mgmt_cycle;
  bit checks_on;
  bit finished;

  // reset tracking
  int reset_edges;
  bit core_waking;
  int wake_edges;
  realtime core_fall_time;
  realtime core_rise_time;
  int mgmt_reset_edges;
  int core_mgmt_edges;
  realtime core_first_mgmt_edge;
  int lost_arrivals;
  longint first_ready[PARTS];
  realtime last_ack_time;
  realtime last_ack_fall;

  // arrival drivers
  arrival_t directed[PARTS][$];
  int gen_prob[PARTS];
  gen_mode_e gen_mode[PARTS];
  logic [31:0] gen_mask[PARTS];
  int gen_len_lo[PARTS];
  int gen_len_hi[PARTS];
  int gen_mismatch[PARTS];
  int gen_target[PARTS];
  int gen_next[PARTS];
  int queue_len_lo[COUNTERS];
  int queue_len_hi[COUNTERS];
  bit taken[PARTS];
  bit arr_hold[PARTS];
  int bus_tag[PARTS];
  bit gen_table[PARTS];
  int gen_count[PARTS];
  int len_table[PARTS][64];
  longint unsigned next_seq;

  // lossless peer of one queue: line-rate sender that obeys the PFC requests it sees
  bit peer_on;
  int peer_part;
  int peer_port;
  int peer_prio;
  int peer_length;
  real peer_gap;
  real peer_next;
  int peer_delay;
  bit peer_xoff;
  longint peer_stop_at;
  int peer_xoff_count;
  int peer_xon_count;

  // dequeue drivers
  deq_mode_e deq_mode[PARTS];
  int deq_prob[PARTS];
  longint deq_pulses[PARTS][$];
  longint mac_level[PARTS][PORTS];
  longint mac_capacity[PARTS][PORTS];
  int mac_rate[PARTS][PORTS];
  int mac_stalls[PARTS];

  // PFC record drivers
  pause_record_t pause_queue[PARTS][$];

  // scoreboard
  record_t records[longint unsigned];
  longint unsigned qlist[COUNTERS][$];
  longint unsigned pending[PARTS][$];
  longint unsigned last_drop_seq[PARTS];
  int outstanding[COUNTERS];
  longint last_activity[COUNTERS];
  int tag_state[int];
  longint tag_cycle[int];
  longint tag_seq[int];
  bit prev_stall[PARTS];
  logic [63:0] prev_desc[PARTS];

  // event rings for the model's windows
  longint ring_arrival[RING][PARTS];
  int ring_commit_ci[RING][PARTS];
  int ring_commit_len[RING][PARTS];
  longint ring_arrival_bytes[RING];
  longint ring_admitted_bytes[RING];
  longint ring_release_bytes[RING];
  longint model_start;
  int lossless_list[$];
  longint unsure_from[$];
  longint unsure_to[$];
  bit write_open;
  longint write_open_from;
  int dirty_count;
  int judged;
  int judged_exact;

  // statistics and logs
  longint commit_count[COUNTERS];
  longint commit_bytes[COUNTERS];
  longint admitted_count[PARTS];
  longint dropped_count[PARTS];
  longint window_from;
  longint window_to;
  longint window_admitted[PARTS];
  longint window_commits[PARTS];
  bit log_commits;
  commit_t commit_log[$];
  pfc_request_t pfc_log[$];
  logic [7:0] pfc_last_xoff[PARTS][PORTS];
  longint pfc_rx_cycle[PARTS][PORTS][PRIOS];

  // reporting
  int trace_lines;
  int watch_part;
  longint watch_from;

  function automatic void trace(string msg);
    if (trace_lines > 0) begin
      trace_lines--;
      $display("[%0d] %s", cycle, msg);
    end
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= ERROR_LIMIT) $display("[%0d] ERROR %s", cycle, msg);
    if (errors == ERROR_LIMIT && !finished) begin
      finished = 1;
      $display("error limit reached");
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  function automatic void check(bit condition, string msg);
    if (!condition) fail(msg);
  endfunction

  // clocks
  initial begin
    clk = 0;
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // register clock at an odd phase to the core clock
  initial begin
    mgmt_clk = 0;
    #3.7;
    forever #5.0 mgmt_clk = ~mgmt_clk;
  end

  // drivers

  function automatic int pick_length(int p, int ci);
    int lo = gen_len_lo[p];
    int hi = gen_len_hi[p];
    if (ci >= 0 && queue_len_lo[ci] > 0) begin
      lo = queue_len_lo[ci];
      hi = queue_len_hi[ci];
    end
    // every queue sees the same length sequence, so byte-fair service keeps the queues level
    if (gen_table[p]) return len_table[p][(gen_count[p]++ / QUEUES) % 64];
    if (hi <= lo) return lo;
    return $urandom_range(hi, lo);
  endfunction

  function automatic int pick_queue(int p);
    int best = -1;
    int best_level = 1 << 30;
    int start;
    int q;
    if (gen_mask[p] == 0) return -1;
    case (gen_mode[p])
      GEN_ROUND: begin
        for (int k = 0; k < QUEUES; k++) begin
          q = (gen_next[p] + k) % QUEUES;
          if (gen_mask[p][q]) begin
            gen_next[p] = q + 1;
            return q;
          end
        end
      end
      GEN_FEED: begin
        start = $urandom_range(QUEUES - 1);
        for (int k = 0; k < QUEUES; k++) begin
          q = (start + k) % QUEUES;
          if (gen_mask[p][q] && outstanding[p * QUEUES + q] < best_level) begin
            best = q;
            best_level = outstanding[p * QUEUES + q];
          end
        end
        if (best_level >= gen_target[p]) return -1;
        return best;
      end
      default: begin
        do q = $urandom_range(QUEUES - 1); while (!gen_mask[p][q]);
        return q;
      end
    endcase
    return -1;
  endfunction

  function automatic void put_arrival(int p, int port, int prio, int length, int tag);
    logic [41:0] handle;
    handle = {p[2:0], next_seq[38:0]};
    if (tag != 0) begin
      tag_seq[tag] = next_seq;
      tag_state[tag] = 0;
      tag_cycle[tag] = -1;
    end
    bus_tag[p] = tag;
    next_seq++;
    arr_valid[p] = 1;
    arr_desc[p * 64 +: 64] = make_desc(port, prio, length, handle);
  endfunction

  // the cycle count moves on the falling edge, so every process sees one value per rising edge
  always @(negedge clk) begin
    arrival_t a;
    pause_record_t r;
    logic [63:0] d;
    int q;
    int port;
    cycle++;
    for (int p = 0; p < PARTS; p++) begin
      if (arr_valid[p] && !taken[p] && !arr_hold[p]) continue;
      taken[p] = 0;
      arr_valid[p] = 0;
      if (arr_hold[p]) continue;
      if (directed[p].size() > 0) begin
        if (directed[p][0].at <= cycle) begin
          a = directed[p].pop_front();
          put_arrival(p, a.port, a.prio, a.length, a.tag);
        end
      end else if (peer_on && p == peer_part) begin
        if (peer_xoff && cycle >= peer_stop_at) peer_next = real'(cycle);
        else if (real'(cycle) >= peer_next) begin
          put_arrival(p, p * 4 + peer_port, peer_prio, peer_length, 0);
          peer_next += peer_gap;
        end
      end else if (gen_prob[p] > 0 && $urandom_range(1023) < gen_prob[p]) begin
        q = pick_queue(p);
        if (q >= 0) begin
          port = p * 4 + q / PRIOS;
          if (gen_mismatch[p] > 0 && $urandom_range(1023) < gen_mismatch[p])
            port = ((p + $urandom_range(7, 1)) % PARTS) * 4 + $urandom_range(3);
          put_arrival(p, port, q % PRIOS, pick_length(p, p * QUEUES + q), 0);
        end
      end
    end

    // dequeue ready
    for (int p = 0; p < PARTS; p++) begin
      case (deq_mode[p])
        DEQ_HIGH: deq_ready[p] = 1;
        DEQ_LOW: deq_ready[p] = 0;
        DEQ_RANDOM: deq_ready[p] = $urandom_range(1023) < deq_prob[p];
        DEQ_PULSE: begin
          while (deq_pulses[p].size() > 0 && deq_pulses[p][0] < cycle) void'(deq_pulses[p].pop_front());
          deq_ready[p] = deq_pulses[p].size() > 0 && deq_pulses[p][0] == cycle;
        end
        default: begin
          d = deq_desc[p * 64 +: 64];
          port = desc_port(d) % PORTS;
          deq_ready[p] = !deq_valid[p]
                         || mac_level[p][port] + 256 * (desc_length(d) + 20) <= 256 * mac_capacity[p][port];
          if (deq_valid[p] && !deq_ready[p]) mac_stalls[p]++;
        end
      endcase
    end

    // PFC records
    for (int p = 0; p < PARTS; p++) begin
      pfc_rx_valid[p] = 0;
      if (pause_queue[p].size() > 0 && pause_queue[p][0].at <= cycle) begin
        r = pause_queue[p].pop_front();
        pfc_rx_valid[p] = 1;
        pfc_rx_port[p * 2 +: 2] = r.port[1:0];
        pfc_rx_enable[p * 8 +: 8] = r.enable;
        pfc_rx_time[p * 128 +: 128] = r.times;
      end
    end
  end

  // scoreboard

  function automatic void flush_scoreboard();
    records.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      qlist[i].delete();
      outstanding[i] = 0;
      last_activity[i] = -1000;
    end
    for (int p = 0; p < PARTS; p++) begin
      pending[p].delete();
      last_drop_seq[p] = 0;
      prev_stall[p] = 0;
      for (int port = 0; port < PORTS; port++) begin
        pfc_last_xoff[p][port] = 0;
        mac_level[p][port] = 0;
      end
    end
    for (int k = 0; k < RING; k++) clear_ring(k);
    model.reset();
    rebuild_lossless();
    model_start = cycle + 1;
    dirty_count = 0;
    unsure_from.delete();
    unsure_to.delete();
    peer_xoff = 0;
  endfunction

  function automatic void clear_ring(int k);
    for (int p = 0; p < PARTS; p++) begin
      ring_arrival[k][p] = -1;
      ring_commit_ci[k][p] = -1;
      ring_commit_len[k][p] = 0;
    end
    ring_arrival_bytes[k] = 0;
    ring_admitted_bytes[k] = 0;
    ring_release_bytes[k] = 0;
  endfunction

  function automatic void rebuild_lossless();
    lossless_list.delete();
    for (int i = 0; i < COUNTERS; i++)
      if (model.is_lossless(i / QUEUES, (i % QUEUES) / PRIOS, i % PRIOS)) lossless_list.push_back(i);
  endfunction

  function automatic bit unsure_at(longint t);
    if (write_open && t >= write_open_from) return 1;
    foreach (unsure_from[k])
      if (t >= unsure_from[k] && t <= unsure_to[k]) return 1;
    return 0;
  endfunction

  function automatic void handover(int p, logic [63:0] d);
    record_t r;
    longint unsigned seq = d[38:0];
    int slot = int'(cycle % RING);
    r.desc = d;
    r.part = p;
    r.tag = 0;
    r.t_hand = cycle;
    r.dropped = 0;
    r.dequeued = 0;
    r.final_done = 0;
    r.must_drop = 0;
    r.ci = (desc_port(d) / PORTS == p) ? counter_index(p, desc_port(d) % PORTS, desc_prio(d)) : -1;
    if (bus_tag[p] != 0 && tag_seq[bus_tag[p]] == seq) begin
      r.tag = bus_tag[p];
      tag_cycle[r.tag] = cycle;
    end
    if (records.exists(seq)) fail($sformatf("handle %0d handed over twice", seq));
    trace($sformatf("partition %0d arrival %h", p, d));
    records[seq] = r;
    pending[p].push_back(seq);
    ring_arrival[slot][p] = longint'(seq);
    if (r.ci >= 0) begin
      qlist[r.ci].push_back(seq);
      outstanding[r.ci]++;
      last_activity[r.ci] = cycle;
      ring_arrival_bytes[slot] += desc_length(d);
    end
  endfunction

  function automatic void drop_report(int p, logic [41:0] handle);
    longint unsigned seq = handle[38:0];
    record_t r;
    if (handle[41:39] != p || !records.exists(seq)) begin
      fail($sformatf("partition %0d reports a drop of unknown handle %h", p, handle));
      return;
    end
    // the dropped arrival's own handle, once, within ten cycles and in arrival order
    r = records[seq];
    if (r.dropped) fail($sformatf("handle %h dropped twice", handle));
    else if (r.dequeued) fail($sformatf("handle %h dropped after its dequeue", handle));
    if (cycle - r.t_hand > DROP_LATENCY)
      fail($sformatf("drop report of handle %h %0d cycles after its arrival", handle, cycle - r.t_hand));
    if (seq < last_drop_seq[p])
      fail($sformatf("partition %0d drop reports out of arrival order (%0d after %0d)", p, seq, last_drop_seq[p]));
    last_drop_seq[p] = seq;
    records[seq].dropped = 1;
    if (r.tag != 0) tag_state[r.tag] = 2;
    if (r.ci >= 0) begin
      foreach (qlist[r.ci][k])
        if (qlist[r.ci][k] == seq) begin
          qlist[r.ci].delete(k);
          break;
        end
      outstanding[r.ci]--;
    end
    dropped_count[p]++;
  endfunction

  function automatic void commit(int p, logic [63:0] d);
    longint unsigned seq = d[38:0];
    record_t r;
    int ci;
    int position = -1;
    int slot = int'(cycle % RING);
    trace($sformatf("partition %0d dequeue %h", p, d));
    if (d[41:39] != p || !records.exists(seq)) begin
      fail($sformatf("partition %0d dequeues unknown or repeated descriptor %h", p, d));
      return;
    end
    r = records[seq];
    ci = r.ci;
    if (r.desc != d) fail($sformatf("partition %0d dequeues %h, admitted as %h", p, d, r.desc));
    if (r.dropped) fail($sformatf("partition %0d dequeues dropped descriptor %h", p, d));
    if (ci < 0) begin
      fail($sformatf("partition %0d dequeues another partition's descriptor %h", p, d));
      return;
    end
    if (r.dequeued) fail($sformatf("descriptor %h dequeued twice", d));
    // output loss or duplication: the descriptor must be the oldest admitted one of its queue
    foreach (qlist[ci][k])
      if (qlist[ci][k] == seq) begin
        position = k;
        break;
      end
    if (position < 0) fail($sformatf("descriptor %h not in its queue", d));
    for (int k = 0; k < position; k++) begin
      longint unsigned ahead = qlist[ci][k];
      if (records[ahead].final_done)
        fail($sformatf("descriptor %h leaves ahead of admitted %h of the same queue", d, records[ahead].desc));
      else records[ahead].must_drop = 1;
    end
    if (position >= 0) qlist[ci].delete(position);
    records[seq].dequeued = 1;
    if (r.tag != 0) tag_state[r.tag] = 3;
    outstanding[ci]--;
    last_activity[ci] = cycle;
    ring_commit_ci[slot][p] = ci;
    ring_commit_len[slot][p] = desc_length(d);
    ring_release_bytes[slot] += desc_length(d);
    commit_count[ci]++;
    commit_bytes[ci] += desc_length(d);
    if (cycle >= window_from && cycle < window_to) window_commits[p]++;
    if (log_commits) commit_log.push_back('{cycle, p, d});
    if (deq_mode[p] == DEQ_MAC) begin
      int port = desc_port(d) % PORTS;
      mac_level[p][port] = mac_level[p][port] + 256 * (desc_length(d) + 20);
    end
    if (r.final_done) records.delete(seq);
  endfunction

  // releases that may or may not have reached counter ci at the compare of an arrival at m
  function automatic longint window_release(int p, int ci, longint from, longint to);
    longint sum = 0;
    for (longint k = from; k <= to; k++)
      if (ring_commit_ci[int'(k % RING)][p] == ci) sum += ring_commit_len[int'(k % RING)][p];
    return sum;
  endfunction

  function automatic int window_commits_of(int p, int ci, longint from, longint to);
    int n = 0;
    for (longint k = from; k <= to; k++)
      if (ring_commit_ci[int'(k % RING)][p] == ci) n++;
    return n;
  endfunction

  function automatic longint ring_sum(ref longint values[RING], input longint from, input longint to);
    longint sum = 0;
    for (longint k = from; k <= to; k++) sum += values[int'(k % RING)];
    return sum;
  endfunction

  // the model runs MODEL_LAG cycles behind, once every drop report of its cycle is in
  function automatic void model_step(longint m);
    longint usage;
    longint usage_lo;
    longint usage_hi;
    int unsigned t_lo;
    int unsigned t_hi;
    bit pool_sure;
    if (m < model_start) return;
    usage = longint'(model.pool_usage());
    usage_lo = usage - ring_sum(ring_admitted_bytes, m - THRESHOLD_LAG + 1, m - 1)
               - ring_sum(ring_release_bytes, m, m + DROP_LATENCY);
    usage_hi = usage + ring_sum(ring_arrival_bytes, m, m + DROP_LATENCY)
               + ring_sum(ring_release_bytes, m - RELEASE_LAG - THRESHOLD_LATENCY, m - 1);
    t_lo = model.threshold_at(usage_hi);
    t_hi = model.threshold_at(usage_lo);
    pool_sure = dirty_count == 0;

    for (int p = 0; p < PARTS; p++) begin
      longint seq_l = ring_arrival[int'(m % RING)][p];
      longint unsigned seq;
      record_t r;
      if (seq_l < 0) continue;
      seq = longint'(seq_l);
      if (!records.exists(seq)) begin
        fail($sformatf("record of arrival %0d lost", seq));
        continue;
      end
      r = records[seq];
      if (r.must_drop && !r.dropped)
        fail($sformatf("descriptor %h neither dropped nor dequeued in order", r.desc));
      if (r.ci < 0) begin
        if (!r.dropped) fail($sformatf("partition %0d did not drop arrival %h of another partition", p, r.desc));
        model.mismatch_drops[p]++;
      end else begin
        int ci = r.ci;
        int length = desc_length(r.desc);
        longint c = longint'(model.counter[ci]);
        longint c_hi = c + window_release(p, ci, m - RELEASE_LAG, m - 1);
        longint c_lo = c - window_release(p, ci, m, m + DROP_LATENCY);
        int n = model.depth[ci];
        int n_hi = n + window_commits_of(p, ci, m - 4, m - 1);
        int n_lo = n - window_commits_of(p, ci, m, m + DROP_LATENCY) - IN_FLIGHT;
        outcome_e expected = model.judge(ci, length, c_lo, c_hi, n_lo, n_hi, t_lo, t_hi);
        if (pool_sure && !model.dirty[ci] && !unsure_at(m) && expected != OUT_EITHER) begin
          judged_exact++;
          // admission decision
          if (expected == OUT_ADMIT && r.dropped)
            fail($sformatf("arrival %h dropped, admissible: C %0d..%0d n %0d..%0d T %0d..%0d G %0d xoff %0d",
                           r.desc, c_lo, c_hi, n_lo, n_hi, t_lo, t_hi, model.guaranteed[ci], model.xoff_state[ci]));
          if (expected == OUT_DROP && !r.dropped)
            fail($sformatf("arrival %h admitted, over its bound: C %0d..%0d n %0d..%0d T %0d..%0d G %0d xoff %0d",
                           r.desc, c_lo, c_hi, n_lo, n_hi, t_lo, t_hi, model.guaranteed[ci], model.xoff_state[ci]));
        end
        judged++;
        model.arrival_xoff(ci, length, c_lo, c_hi, t_lo, t_hi);
        if (!r.dropped) begin
          model.admit(ci, length);
          ring_admitted_bytes[int'(m % RING)] += length;
          // the admitted descriptor itself is queued when the rules are evaluated
          if (model.is_lossless(p, (ci % QUEUES) / PRIOS, ci % PRIOS))
            model.xoff_update(ci, c_lo + length, c_hi + length, (n_lo < 0) ? 1 : n_lo + 1, n_hi + 1, t_lo, t_hi, 1);
          if (r.t_hand >= window_from && r.t_hand < window_to) window_admitted[p]++;
          admitted_count[p]++;
        end else model.port_drops[p][(ci % QUEUES) / PRIOS]++;
      end
      records[seq].final_done = 1;
      if (r.tag != 0 && tag_state[r.tag] == 0) tag_state[r.tag] = 1;
      if (r.dropped || r.dequeued) records.delete(seq);
      void'(pending[p].pop_front());
    end

    // releases of this cycle
    for (int p = 0; p < PARTS; p++) begin
      int ci = ring_commit_ci[int'(m % RING)][p];
      if (ci < 0) continue;
      if (model.release_frame(ci, ring_commit_len[int'(m % RING)][p]) && !model.dirty[ci]) begin
        model.dirty[ci] = 1;
        dirty_count++;
      end
    end

    // XOFF scan of the lossless queues
    foreach (lossless_list[k]) begin
      int ci = lossless_list[k];
      int p = ci / QUEUES;
      longint c = longint'(model.counter[ci]);
      longint c_hi = c + window_release(p, ci, m - RELEASE_LAG, m);
      longint c_lo = c - window_release(p, ci, m + 1, m + DROP_LATENCY);
      int n = model.depth[ci];
      model.xoff_update(ci, c_lo, c_hi, n - window_commits_of(p, ci, m + 1, m + DROP_LATENCY) - IN_FLIGHT,
                        n + window_commits_of(p, ci, m - 4, m), t_lo, t_hi, 0);
    end
  endfunction

  // monitor

  always @(posedge clk) begin
    int slot;
    logic [63:0] d;
    pfc_request_t q;
    slot = int'(cycle % RING);
    clear_ring(slot);

    // core reset windows
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == RESET_QUIET_EDGE) flush_scoreboard();
    end else if (core_waking) begin
      wake_edges++;
      for (int p = 0; p < PARTS; p++)
        if (arr_ready[p] && first_ready[p] < 0) begin
          first_ready[p] = cycle;
          // one rise cycle for every partition, through the same reset and ready registers
          if (checks_on && wake_edges != READY_RISE + 1)
            fail($sformatf("arr_ready[%0d] rose %0d cycles after rst_n, expected %0d", p, wake_edges - 1, READY_RISE));
        end
      if (arr_ready == 8'hFF) core_waking = 0;
      else if (wake_edges >= READY_LATENCY && checks_on)
        fail($sformatf("arr_ready %b still not high %0d cycles after rst_n rose", arr_ready, wake_edges));
    end

    if (checks_on) begin
      if (!rst_n && reset_edges >= RESET_QUIET_EDGE) begin
        // outputs quiet in core reset
        if (arr_ready != 0 || deq_valid != 0 || pfc_tx_valid != 0 || arr_drop_valid != 0)
          fail($sformatf("core reset edge %0d: arr_ready %b deq_valid %b pfc_tx_valid %b arr_drop_valid %b",
                         reset_edges, arr_ready, deq_valid, pfc_tx_valid, arr_drop_valid));
      end else if (rst_n && !core_waking && arr_ready != 8'hFF)
        fail($sformatf("arr_ready %b low out of reset", arr_ready));
    end

    if (watch_part >= 0 && cycle >= watch_from && cycle < watch_from + 40)
      $display("[%0d] watch %0d: deq_valid %b deq_ready %b deq_desc %h arr_valid %b arr_ready %b", cycle, watch_part,
               deq_valid[watch_part], deq_ready[watch_part], deq_desc[watch_part * 64 +: 64], arr_valid[watch_part],
               arr_ready[watch_part]);
    for (int p = 0; p < PARTS; p++) begin
      d = deq_desc[p * 64 +: 64];
      if (arr_valid[p] && arr_ready[p]) begin
        taken[p] = 1;
        if (!rst_n) lost_arrivals++;
        else handover(p, arr_desc[p * 64 +: 64]);
      end
      if (!checks_on) continue;
      if (arr_drop_valid[p]) drop_report(p, arr_drop_handle[p * 42 +: 42]);
      // dequeue handshake
      if (prev_stall[p] && (!deq_valid[p] || d != prev_desc[p]) && rst_n && reset_edges == 0)
        fail($sformatf("partition %0d deq_desc %h changed or deq_valid fell while stalled on %h",
                       p, d, prev_desc[p]));
      if (deq_valid[p] && deq_ready[p]) commit(p, d);
      prev_stall[p] = deq_valid[p] && !deq_ready[p] && rst_n;
      prev_desc[p] = d;
      // PFC requests
      if (pfc_tx_valid[p]) begin
        q.cycle = cycle;
        q.part = p;
        q.port = pfc_tx_port[p * 2 +: 2];
        q.enable = pfc_tx_enable[p * 8 +: 8];
        q.xoff = pfc_tx_xoff[p * 8 +: 8];
        q.time_q = pfc_tx_time[p * 16 +: 16];
        pfc_log.push_back(q);
        trace($sformatf("partition %0d PFC request port %0d enable %h xoff %h time %h", p, q.port, q.enable, q.xoff,
                        q.time_q));
        check_request(q);
        pfc_last_xoff[p][q.port] = q.xoff;
        if (peer_on && p == peer_part && q.port == peer_port) begin
          if (q.xoff[peer_prio] && !peer_xoff) begin
            peer_xoff = 1;
            peer_xoff_count++;
            peer_stop_at = cycle + peer_delay;
          end else if (!q.xoff[peer_prio] && peer_xoff) begin
            peer_xoff = 0;
            peer_xon_count++;
            peer_next = real'(cycle + peer_delay);
          end
        end
      end
      if (pfc_rx_valid[p])
        for (int e = 0; e < PRIOS; e++)
          if (pfc_rx_enable[p * 8 + e]) pfc_rx_cycle[p][pfc_rx_port[p * 2 +: 2]][e] = cycle;
    end

    if (checks_on && rst_n) model_step(cycle - MODEL_LAG);

    // transmit FIFOs of the MAC model drain at their line rate
    for (int p = 0; p < PARTS; p++)
      for (int port = 0; port < PORTS; port++)
        mac_level[p][port] = (mac_level[p][port] > mac_rate[p][port]) ? mac_level[p][port] - mac_rate[p][port] : 0;
  end

  function automatic void check_request(pfc_request_t q);
    int p = q.part;
    int unsigned lossless = model.port_reg[p][q.port][PORT_LOSSLESS];
    int unsigned quanta = model.port_reg[p][q.port][PORT_PAUSE_QUANTA];
    // only lossless priorities have an XOFF state, so this holds through register writes too
    if ((q.xoff & ~q.enable) != 0)
      fail($sformatf("partition %0d port %0d PFC request xoff %h outside enable %h", p, q.port, q.xoff, q.enable));
    if (unsure_at(cycle - MODEL_LAG) || unsure_at(cycle)) return;
    // request contents
    if (q.enable != lossless[7:0] || q.time_q != quanta[15:0])
      fail($sformatf("partition %0d port %0d PFC request enable %h xoff %h time %h, expected enable %h time %h",
                     p, q.port, q.enable, q.xoff, q.time_q, lossless[7:0], quanta[15:0]));
  endfunction

  // register side checks
  logic mgmt_ack_seen;
  realtime mgmt_last_edge;
  always @(posedge mgmt_clk) begin
    mgmt_cycle++;
    if (!mgmt_rst_n) mgmt_reset_edges++;
    else mgmt_reset_edges = 0;
    if (!rst_n) begin
      core_mgmt_edges++;
      if (core_mgmt_edges == 1) core_first_mgmt_edge = $realtime;
    end else core_mgmt_edges = 0;
    if (checks_on) begin
      // reg_ack is cleared at the second register edge of a reset, so it reads low from the third
      if (mgmt_reset_edges > ACK_RESET_EDGE && reg_ack !== 1'b0)
        fail("reg_ack high in register reset");
      // no rise from the second register edge of a core reset on; the rise happened at the previous edge
      if (reg_ack && !mgmt_ack_seen && !rst_n && core_mgmt_edges > ACK_RESET_EDGE)
        fail($sformatf("reg_ack rose at %0.1f ns in a core reset, first register edge at %0.1f ns", mgmt_last_edge,
                       core_first_mgmt_edge));
    end
    mgmt_ack_seen = reg_ack;
    mgmt_last_edge = $realtime;
  end

  // stimulus helpers

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void send(int p, int port, int prio, int length, longint at = 0, int tag = 0);
    directed[p].push_back('{p * 4 + port, prio, length, at, tag});
  endfunction

  function automatic void send_foreign(int p, int pipe_port, int prio, int length, int tag = 0);
    directed[p].push_back('{pipe_port, prio, length, 0, tag});
  endfunction

  function automatic void pause(int p, int port, logic [7:0] enable, int unsigned quanta, longint at = 0);
    pause_record_t r;
    r.port = port;
    r.enable = enable;
    for (int e = 0; e < PRIOS; e++) r.times[16 * e +: 16] = quanta[15:0];
    r.at = at;
    pause_queue[p].push_back(r);
  endfunction

  function automatic void generator(int p, int prob, gen_mode_e mode, logic [31:0] mask, int len_lo, int len_hi,
                                    int target = 24);
    gen_prob[p] = prob;
    gen_mode[p] = mode;
    gen_mask[p] = mask;
    gen_len_lo[p] = len_lo;
    gen_len_hi[p] = len_hi;
    gen_target[p] = target;
  endfunction

  function automatic void generators_off();
    for (int p = 0; p < PARTS; p++) gen_prob[p] = 0;
    peer_on = 0;
  endfunction

  function automatic void deq_all(deq_mode_e mode, int prob = 512);
    for (int p = 0; p < PARTS; p++) begin
      deq_mode[p] = mode;
      deq_prob[p] = prob;
    end
  endfunction

  function automatic logic [31:0] port_mask(int port, logic [7:0] prios);
    return 32'(prios) << (8 * port);
  endfunction

  function automatic int total_outstanding();
    int sum = 0;
    foreach (outstanding[i]) sum += outstanding[i];
    return sum;
  endfunction

  function automatic bit scoreboard_empty();
    for (int p = 0; p < PARTS; p++)
      if (directed[p].size() > 0 || pending[p].size() > 0 || arr_valid[p]) return 0;
    return records.size() == 0;
  endfunction

  // wait until every arrival is resolved and its release has landed
  task automatic drain(int limit = 20000, bit all_ready = 1);
    longint start = cycle;
    generators_off();
    if (all_ready) deq_all(DEQ_HIGH);
    while (!scoreboard_empty() && cycle - start < limit) @(posedge clk);
    if (!scoreboard_empty()) begin
      int shown = 0;
      foreach (records[seq])
        if (shown++ < 3)
          note($sformatf("open: %h handed over at %0d, dropped %0d dequeued %0d judged %0d", records[seq].desc,
                         records[seq].t_hand, records[seq].dropped, records[seq].dequeued, records[seq].final_done));
      fail($sformatf("drain: %0d records still open after %0d cycles", records.size(), limit));
    end
    wait_cycles(RELEASE_LAG + MODEL_LAG + 8);
  endtask

  function automatic int tag_outcome(int tag);
    if (!tag_state.exists(tag)) return -1;
    return tag_state[tag];
  endfunction

  // register port

  // one register master serves every transfer, so call sites stay small after inlining
  bit master_we;
  int unsigned master_addr;
  int unsigned master_wdata;
  int unsigned master_rdata;
  int master_limit;
  bit master_ok;
  int master_requests;
  int master_served;

  initial begin
    master_requests = 0;
    master_served = 0;
    forever begin
      int waited;
      realtime t_edge;
      wait (master_requests != master_served);
      master_ok = 0;
      master_rdata = 0;
      waited = 0;
      @(posedge mgmt_clk);
      if (mgmt_rst_n) begin
        reg_req <= 1;
        reg_we <= master_we;
        reg_addr <= master_addr[15:0];
        reg_wdata <= master_wdata;
        if (master_we) begin
          write_open = 1;
          write_open_from = cycle;
        end
        // reg_ack is seen one register edge after the edge that raised it
        do begin
          t_edge = $realtime;
          @(posedge mgmt_clk);
          waited++;
        end while (!reg_ack && mgmt_rst_n && waited < master_limit);
        if (!mgmt_rst_n) reg_req <= 0;
        else if (!reg_ack) begin
          fail($sformatf("no reg_ack for %s of %h in %0d register cycles", master_we ? string'("write") : string'("read"), master_addr,
                         master_limit));
          reg_req <= 0;
        end else begin
          master_rdata = reg_rdata;
          last_ack_time = t_edge;
          if (master_we && reg_rdata != 0) fail($sformatf("reg_rdata %h on the acknowledge of a write", reg_rdata));
          reg_req <= 0;
          waited = 0;
          do begin
            t_edge = $realtime;
            @(posedge mgmt_clk);
            waited++;
          end while (reg_ack && mgmt_rst_n && waited < master_limit);
          last_ack_fall = t_edge;
          // a register reset met here clears reg_ack at its second edge, judged by the reset checks
          if (reg_ack && mgmt_rst_n) fail("reg_ack stays high after reg_req fell");
          master_ok = 1;
        end
      end
      master_served++;
    end
  end

  task automatic reg_access(input bit we, input int unsigned addr, input int unsigned wdata,
                            output int unsigned rdata, output bit ok, input int limit = 2000);
    master_we = we;
    master_addr = addr;
    master_wdata = wdata;
    master_limit = limit;
    master_requests++;
    wait (master_served == master_requests);
    rdata = master_rdata;
    ok = master_ok;
  endtask

  function automatic void write_landed(int unsigned addr, int unsigned data);
    int unsigned select = (addr >> 12) & 4'hF;
    int unsigned word = addr & 12'hFFF;
    int unsigned offset = word & 8'hFF;
    // a counter written while its queue moves is known again only after a drain
    if (select < PARTS && word >= 12'h100 && word < 12'h500 && offset >= COUNTER && offset < GUARANTEED) begin
      int ci = counter_index(select, int'(word >> 8) - 1, offset - COUNTER);
      if ((outstanding[ci] != 0 || cycle - last_activity[ci] < 2 * WRITE_SETTLE) && !model.dirty[ci]) begin
        model.dirty[ci] = 1;
        dirty_count++;
      end
    end
    model.write(addr, data);
    if (select < PARTS && offset == PORT_LOSSLESS) rebuild_lossless();
    unsure_from.push_back(write_open_from);
    unsure_to.push_back(cycle + WRITE_SETTLE);
    while (unsure_to.size() > 16) begin
      void'(unsure_from.pop_front());
      void'(unsure_to.pop_front());
    end
    write_open = 0;
  endfunction

  task automatic reg_write(int unsigned addr, int unsigned data);
    int unsigned rdata;
    bit ok;
    reg_access(1, addr, data, rdata, ok);
    if (ok) write_landed(addr, data);
    else write_open = 0;
  endtask

  task automatic reg_read(int unsigned addr, output int unsigned data);
    bit ok;
    reg_access(0, addr, 0, data, ok);
  endtask

  // read and compare against the model where it knows the value
  task automatic reg_expect(int unsigned addr, string label);
    int unsigned data;
    int unsigned expected;
    bit known;
    reg_read(addr, data);
    known = model.expected_read(addr, expected);
    if (known && data != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, addr, data, expected));
  endtask

  task automatic reg_expect_value(int unsigned addr, int unsigned expected, string label);
    int unsigned data;
    reg_read(addr, data);
    if (data != expected) fail($sformatf("%s: register %h reads %h, expected %h", label, addr, data, expected));
  endtask

  // the model takes the design's counter values once the queues are still
  task automatic resync_counters();
    int unsigned data;
    for (int ci = 0; ci < COUNTERS; ci++)
      if (model.dirty[ci]) begin
        reg_read(port_address(ci / QUEUES, (ci % QUEUES) / PRIOS, COUNTER + ci % PRIOS), data);
        model.counter[ci] = data;
        model.dirty[ci] = 0;
        model.refresh_usage(ci / QUEUES);
      end
    dirty_count = 0;
  endtask

  // usage, pool and counters against the model after a drain
  task automatic check_pool(string label);
    for (int p = 0; p < PARTS; p++) reg_expect(part_address(p, SHARED_USAGE), label);
    reg_expect(top_address(POOL_USAGE), label);
    reg_expect(top_address(POOL_THRESHOLD), label);
  endtask

  // reset sequences

  // a negative offset asserts the reset at once, off any clock edge
  task automatic core_reset(int length, realtime offset = 0.3);
    if (offset >= 0) begin
      @(posedge clk);
      #(offset);
    end
    rst_n = 0;
    core_fall_time = $realtime;
    reset_edges = 0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    core_rise_time = $realtime;
    reset_edges = 0;
    core_waking = 1;
    wake_edges = 0;
    for (int p = 0; p < PARTS; p++) first_ready[p] = -1;
  endtask

  task automatic start_up();
    rst_n = 0;
    mgmt_rst_n = 0;
    reset_edges = 0;
    repeat (CORE_RESET_MIN + 4) @(posedge clk);
    repeat (MGMT_RESET_MIN + 1) @(posedge mgmt_clk);
    $asserton(0, dut);
    checks_on = 1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    core_waking = 1;
    wake_edges = 0;
    reset_edges = 0;
    wait_cycles(READY_LATENCY + 2);
  endtask

  // initial values

  initial begin
    errors = 0;
    cycle = 1000;
    mgmt_cycle = 0;
    checks_on = 0;
    finished = 0;
    reset_edges = 0;
    core_waking = 0;
    wake_edges = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    mgmt_reset_edges = 0;
    core_mgmt_edges = 0;
    core_first_mgmt_edge = 0;
    mgmt_ack_seen = 0;
    mgmt_last_edge = 0;
    lost_arrivals = 0;
    for (int p = 0; p < PARTS; p++) first_ready[p] = -1;
    last_ack_time = 0;
    last_ack_fall = 0;
    next_seq = 1;
    peer_on = 0;
    peer_xoff = 0;
    peer_xoff_count = 0;
    peer_xon_count = 0;
    peer_stop_at = 0;
    peer_next = 0;
    peer_gap = 100;
    peer_delay = 0;
    peer_part = 0;
    peer_port = 0;
    peer_prio = 0;
    peer_length = 64;
    write_open = 0;
    write_open_from = 0;
    dirty_count = 0;
    judged = 0;
    judged_exact = 0;
    window_from = 0;
    window_to = 0;
    log_commits = 0;
    model_start = 0;
    arr_valid = 0;
    arr_desc = 0;
    deq_ready = 0;
    pfc_rx_valid = 0;
    pfc_rx_port = 0;
    pfc_rx_enable = 0;
    pfc_rx_time = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    mgmt_rst_n = 0;
    for (int p = 0; p < PARTS; p++) begin
      gen_prob[p] = 0;
      gen_mode[p] = GEN_RANDOM;
      gen_mask[p] = 0;
      gen_len_lo[p] = 64;
      gen_len_hi[p] = 64;
      gen_mismatch[p] = 0;
      gen_target[p] = 24;
      gen_next[p] = 0;
      taken[p] = 0;
      arr_hold[p] = 0;
      bus_tag[p] = 0;
      gen_table[p] = 0;
      gen_count[p] = 0;
      for (int k = 0; k < 64; k++) len_table[p][k] = 64;
      deq_mode[p] = DEQ_HIGH;
      deq_prob[p] = 1024;
      mac_stalls[p] = 0;
      prev_stall[p] = 0;
      prev_desc[p] = 0;
      admitted_count[p] = 0;
      dropped_count[p] = 0;
      window_admitted[p] = 0;
      window_commits[p] = 0;
      for (int port = 0; port < PORTS; port++) begin
        mac_level[p][port] = 0;
        mac_capacity[p][port] = 0;
        mac_rate[p][port] = 0;
        for (int e = 0; e < PRIOS; e++) pfc_rx_cycle[p][port][e] = -1;
      end
    end
    for (int i = 0; i < COUNTERS; i++) begin
      queue_len_lo[i] = 0;
      queue_len_hi[i] = 0;
      commit_count[i] = 0;
      commit_bytes[i] = 0;
    end
    model = new();
    flush_scoreboard();
  end

  `include "tb/uster_tests.svh"

  // run selection

  longint watchdog_cycles;

  // The design's own assertions wait for the reset to reach every register. At power-up the
  // top's reset tree (plain flip-flops after the synchronizer) holds random values in a gate-level
  // run, so a partition can see its reset high for the first cycles, before any reset, and its
  // invariants do not hold yet.
  initial begin
    $assertoff(0, dut);
    #0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_lines)) trace_lines = 0;
    if (!$value$plusargs("watch=%d", watch_part)) watch_part = -1;
    if (!$value$plusargs("watch_from=%d", watch_from)) watch_from = 0;
    void'($urandom(seed));
    $display("uster_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    watchdog_cycles = 200000;
    start_up();
    case (test_name)
      "workload": test_workload();
      "admission": test_admission();
      "lossless": test_lossless();
      "pfc_gen": test_pfc_gen();
      "pfc_rx": test_pfc_rx();
      "ets": test_ets();
      "random_ready": test_random_ready();
      "pool": test_pool();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_mgmt": test_reset_mgmt();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    wait (cycle > 0);
    while (cycle < watchdog_cycles && !finished) @(posedge clk);
    if (!finished) begin
      finished = 1;
      $display("[%0d] watchdog: %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d arrival decisions checked exactly of %0d, %0d admitted, %0d dropped",
             test_name, judged_exact, judged, sum_admitted(), sum_dropped());
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic longint sum_admitted();
    longint s = 0;
    foreach (admitted_count[p]) s += admitted_count[p];
    return s;
  endfunction

  function automatic longint sum_dropped();
    longint s = 0;
    foreach (dropped_count[p]) s += dropped_count[p];
    return s;
  endfunction

endmodule
