`timescale 1ns/1ps

module ha_slice_bench #(
  parameter int EXPECTED_ENTRIES = 0
) (
  output logic         clk,
  output logic         rst_n,
  output logic         scan_en,
  output logic [3:0]   scan_in,
  input  logic [3:0]   scan_out,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [101:0] req_data,
  output logic         req_bad,
  output logic         snp_valid,
  input  logic         snp_ready,
  output logic [7:0]   snp_hdr,
  output logic [255:0] snp_data,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [37:0]  dec_hdr,
  input  logic         mrq_valid,
  output logic         mrq_ready,
  input  logic [45:0]  mrq_addr,
  input  logic [4:0]   mrq_line,
  input  logic [15:0]  mrq_attr,
  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [4:0]   fwd_line,
  input  logic         fwd_beat,
  input  logic [255:0] fwd_data,
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [4:0]   rel_line,
  input  logic [34:0]  rel_hdr,
  output logic         ord_mem_valid,
  output logic [4:0]   ord_mem_line,
  output logic         ord_free_valid,
  output logic [4:0]   ord_free_line,
  output logic         cfg_park_en,
  input  logic [5:0]   sts_trk_occ,
  input  logic         sts_trk_full,
  input  logic [8:0]   sts_wq_occ,
  input  logic         sts_wq_full,
  input  logic         sts_nack
);

  localparam int MAX_TXN = 16384;
  localparam int NODES = 256;
  localparam int LINES = 32;

  localparam int S_NONE = 0;
  localparam int S_QUEUED = 1;
  localparam int S_FLIGHT = 2;
  localparam int S_ACTIVE = 3;
  localparam int S_PARKED = 4;
  localparam int S_DONE = 5;
  localparam int S_NACKED = 6;
  localparam int S_LOST = 7;

  localparam int K_ACCEPT = 0;
  localparam int K_PARK = 1;
  localparam int K_NACK = 2;

  localparam int C_TRACKER_FULL = 1;
  localparam int C_NODES_FULL = 2;
  localparam int C_WQ_BUSY = 3;
  localparam int C_LINES_FULL = 4;
  localparam int C_MALFORMED = 5;
  localparam int C_CONFLICT = 6;

  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_CLEAN_UNIQUE = 2;

  typedef struct {
    int           txn;
    int           entry;
    bit           forward;
    int           due;
    logic [255:0] beat0;
    logic [255:0] beat1;
  } snoop_t;

  typedef struct {
    int txn;
    int line;
    int due;
  } event_t;

  typedef struct {
    logic [45:0] addr;
    logic [4:0]  line;
    logic [15:0] attr;
  } memreq_t;

  typedef struct {
    int           txn;
    logic [4:0]   line;
    bit           beat;
    logic [255:0] data;
  } beat_t;

  // transaction table
  logic [55:0] t_kept [MAX_TXN];
  logic [45:0] t_addr [MAX_TXN];
  bit          t_bad [MAX_TXN];
  int          t_state [MAX_TXN];
  int          t_entry [MAX_TXN];
  int          t_line [MAX_TXN];
  int          t_acks_sent [MAX_TXN];
  bit          t_fwd [MAX_TXN];
  bit          t_plan_fwd [MAX_TXN];
  int          t_mem_time [MAX_TXN];
  int          t_fwd_time [MAX_TXN];
  int          t_done_time [MAX_TXN];
  int          t_age [MAX_TXN];
  int          t_intake [MAX_TXN];
  int          t_dec_time [MAX_TXN];
  int          t_kind [MAX_TXN];
  int          t_cause [MAX_TXN];
  bit          t_woken [MAX_TXN];
  bit          t_park_en [MAX_TXN];
  int          t_last_ack [MAX_TXN];
  int          t_rise [MAX_TXN];
  int          t_rel_rise [MAX_TXN];
  bit          t_rel_source [MAX_TXN];
  int          next_txn;

  // tracker model
  int          e_txns [64][$];
  int          e_wait [64][$];
  logic [45:0] e_addr [64];
  bit          e_used [64];
  int          e_release_time [64];
  int          e_release_rise [64];
  int          e_release_nodes [64];
  int          e_last_done [64];
  int          l_owner [LINES];
  int          l_free_time [LINES];

  // channel queues
  int          req_queue [$];
  int          flight_q [$];
  int          accept_data_q [$];
  memreq_t     mrq_q [$];
  snoop_t      snoop_q [$];
  snoop_t      deferred_q [$];
  beat_t       fwd_expect_q [$];
  event_t      mem_q [$];
  event_t      free_q [$];
  int          held_mem [$];
  int          held_free [$];
  int          release_log [$];
  int          line_log [$];
  logic [39:0] early_q [$];

  // knobs
  string       test;
  int          seed;
  real         period_ns;
  int          capacity;
  bit          auto_ack;
  int          ack_delay_max;
  int          fwd_pct;
  bit          hold_mem;
  bit          hold_mem_for_forward;
  bit          hold_free;
  int          mem_delay_max;
  int          free_delay_max;
  int          dec_ready_pct;
  int          mrq_ready_pct;
  int          fwd_ready_pct;
  int          rel_ready_pct;
  bit          dec_stop;
  bit          mrq_stop;
  bit          fwd_stop;
  bit          rel_stop;
  int          req_gap_pct;
  int          watchdog_cycles;
  int          scan_en_pulse;
  int          dec_pulse;

  // loop bounds kept in variables so that the simulator does not unroll them
  int          entry_slots = 64;
  int          line_slots = LINES;

  // driver state
  int          cycle;
  bit          req_busy;
  int          req_cur;
  bit          snp_busy;
  bit          snp_second;
  snoop_t      snp_cur;
  int          mem_cur;
  int          free_cur;
  int          reset_count;
  bit          reset_started;
  int          reset_edges;
  int          reset_end_cycle;

  // decisions in grant order, woken heads marked
  bit          grant_logging;
  int          grant_txn [$];
  bit          grant_woken [$];

  // monitor state
  bit          dec_seen;
  int          dec_rise;
  int          dec_last_rise;
  int          dec_last_take;
  logic [37:0] dec_hold;
  bit          mrq_seen;
  logic [66:0] mrq_hold;
  bit          fwd_seen;
  logic [261:0] fwd_hold;
  bit          rel_seen;
  int          rel_rise;
  logic [39:0] rel_hold;
  int          last_wake_hint;
  int          age_counter;

  // statistics
  int          n_checked;
  int          n_accept;
  int          n_park;
  int          n_nack;
  int          n_woken;
  int          n_release;
  int          n_fwd_beats;
  int          n_nack_epoch;
  int          nack_pulses;
  int          cause_count [8];
  int          decision_cycles;
  int          release_cycles;
  bit          failed;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [45:0] random_addr();
    return {$urandom, $urandom} & 46'h3fff_ffff_ffff;
  endfunction

  function automatic int opcode_of(int t);
    return int'(t_kept[t][3:0]);
  endfunction

  function automatic int acks_of(int t);
    return int'(t_kept[t][35:31]);
  endfunction

  function automatic bit is_data(int t);
    return opcode_of(t) != OP_CLEAN_UNIQUE;
  endfunction

  function automatic bit possibly_done(int t, int rise);
    return t_done_time[t] >= 0 && t_done_time[t] < rise;
  endfunction

  // request creation
  function automatic int new_request(logic [45:0] addr, int opcode, int acks, bit bad);
    int t;
    t = next_txn;
    next_txn++;
    t_kept[t] = {40'($urandom), 5'(acks), 11'(opcode)};
    t_addr[t] = addr;
    t_bad[t] = bad;
    t_state[t] = S_QUEUED;
    t_kind[t] = -1;
    req_queue.push_back(t);
    return t;
  endfunction

  function automatic void prepare_request(int t);
    logic [55:0] kept;
    kept[3:0] = t_kept[t][3:0];
    kept[14:4] = 11'($urandom);
    kept[30:15] = 16'(t);
    kept[35:31] = t_kept[t][15:11];
    kept[39:36] = 4'($urandom);
    kept[55:40] = 16'($urandom);
    if (t_bad[t] && random_range(0, 1) == 1) kept[3:0] = 4'(random_range(3, 15));
    t_kept[t] = kept;
    t_entry[t] = -1;
    t_line[t] = -1;
    t_acks_sent[t] = 0;
    t_fwd[t] = 0;
    t_plan_fwd[t] = 0;
    t_mem_time[t] = -1;
    t_fwd_time[t] = -1;
    t_done_time[t] = -1;
    t_age[t] = -1;
    t_intake[t] = -1;
    t_dec_time[t] = -1;
    t_kind[t] = -1;
    t_cause[t] = -1;
    t_woken[t] = 0;
    t_last_ack[t] = -1;
  endfunction

  // completion of a transaction as the dut can see it
  function automatic void update_done(int t);
    bit data_in;
    if (t_done_time[t] >= 0) return;
    if (t_acks_sent[t] < acks_of(t)) return;
    if (!is_data(t)) data_in = 1'b1;
    else if (t_fwd[t]) data_in = t_fwd_time[t] >= 0;
    else data_in = t_mem_time[t] >= 0;
    if (data_in) t_done_time[t] = cycle;
  endfunction

  function automatic void schedule_mem(int t);
    event_t item;
    item.txn = t;
    item.line = t_line[t];
    item.due = cycle + random_range(1, mem_delay_max);
    mem_q.push_back(item);
  endfunction

  function automatic void schedule_free(int t);
    event_t item;
    if (hold_free) begin
      held_free.push_back(t);
      return;
    end
    item.txn = t;
    item.line = t_line[t];
    item.due = cycle + random_range(1, free_delay_max);
    free_q.push_back(item);
  endfunction

  // acks of a transaction, one of them possibly a forward
  function automatic void make_ackable(int t);
    int count;
    int forward_at;
    snoop_t item;
    count = acks_of(t);
    forward_at = -1;
    if (count > 0 && random_range(0, 99) < fwd_pct) forward_at = random_range(0, count - 1);
    t_plan_fwd[t] = forward_at >= 0 && is_data(t);
    for (int i = 0; i < count; i++) begin
      item.txn = t;
      item.entry = t_entry[t];
      item.forward = i == forward_at;
      item.due = cycle + random_range(0, ack_delay_max);
      item.beat0 = random_data();
      item.beat1 = random_data();
      if (auto_ack) snoop_q.push_back(item);
      else deferred_q.push_back(item);
    end
  endfunction

  function automatic void pair_memory();
    int t;
    memreq_t request;
    while (accept_data_q.size() > 0 && mrq_q.size() > 0) begin
      t = accept_data_q.pop_front();
      request = mrq_q.pop_front();
      if (request.addr !== t_addr[t]) fail($sformatf("mrq_addr %h for txn %0d, expected %h", request.addr, t, t_addr[t]));
      if (request.attr !== t_kept[t][55:40]) fail($sformatf("mrq_attr %h for txn %0d, expected %h", request.attr, t, t_kept[t][55:40]));
      if (l_owner[request.line] >= 0) fail($sformatf("line %0d given to txn %0d while owned by txn %0d", request.line, t, l_owner[request.line]));
      l_owner[request.line] = t;
      t_line[t] = int'(request.line);
      line_log.push_back(int'(request.line));
      n_checked++;
      make_ackable(t);
      if (hold_mem) held_mem.push_back(t);
      else if (hold_mem_for_forward && t_plan_fwd[t]) held_mem.push_back(t);
      else schedule_mem(t);
    end
  endfunction

  // decision checks
  function automatic void decide(logic [37:0] header, int rise);
    int kind;
    int cause;
    int entry;
    int t;
    int busy_entries;
    int active_entries;
    int nodes;
    int lines;
    int limit;
    int decided_by;
    bit match_possible;
    bit match_certain;
    bit busy;
    bit active;
    kind = int'(header[1:0]);
    cause = int'(header[4:2]);
    entry = int'(header[10:5]);
    t = int'(header[37:22]);
    if (t >= next_txn) fail($sformatf("decision for unknown txn_id %0d", t));
    if (header[21:11] !== t_kept[t][14:4]) fail($sformatf("requester %h in decision of txn %0d, expected %h", header[21:11], t, t_kept[t][14:4]));
    n_checked++;

    // woken head
    if (t_state[t] == S_PARKED) begin
      if (kind != K_ACCEPT || cause != 0) fail($sformatf("woken txn %0d got kind %0d cause %0d", t, kind, cause));
      if (entry != t_entry[t]) fail($sformatf("woken txn %0d accepted on entry %0d, parked on %0d", t, entry, t_entry[t]));
      if (e_wait[entry].size() == 0 || e_wait[entry][0] != t) fail($sformatf("txn %0d woken out of park order on entry %0d", t, entry));
      foreach (e_txns[entry][i]) begin
        if (!possibly_done(e_txns[entry][i], rise)) fail($sformatf("txn %0d woken on entry %0d before txn %0d completed", t, entry, e_txns[entry][i]));
        if (t_done_time[e_txns[entry][i]] > e_last_done[entry]) e_last_done[entry] = t_done_time[e_txns[entry][i]];
      end
      void'(e_wait[entry].pop_front());
      e_txns[entry].push_back(t);
      t_state[t] = S_ACTIVE;
      t_woken[t] = 1'b1;
      t_age[t] = age_counter++;
      t_dec_time[t] = cycle;
      last_wake_hint = cycle;
      n_woken++;
      if (grant_logging) begin
        grant_txn.push_back(t);
        grant_woken.push_back(1'b1);
      end
      if (is_data(t)) begin
        accept_data_q.push_back(t);
        pair_memory();
      end else begin
        if (acks_of(t) == 0) t_done_time[t] = e_last_done[entry];
        make_ackable(t);
        release_early(t);
      end
      return;
    end

    if (t_state[t] != S_FLIGHT) fail($sformatf("decision for txn %0d in state %0d", t, t_state[t]));
    if (flight_q.size() == 0 || flight_q[0] != t) fail($sformatf("decision for txn %0d out of request order", t));
    void'(flight_q.pop_front());
    t_dec_time[t] = cycle;
    if (grant_logging) begin
      grant_txn.push_back(t);
      grant_woken.push_back(1'b0);
    end
    t_kind[t] = kind;
    t_cause[t] = cause;
    t_rise[t] = rise;

    // Model view at the decision. A header that rises right after the previous one left may have
    // waited behind it, so its decision is only known to follow the previous header's and the
    // intake.
    decided_by = rise;
    if (rise <= dec_last_take + 1) begin
      decided_by = dec_last_rise + 1;
      if (t_intake[t] + decision_cycles > decided_by) decided_by = t_intake[t] + decision_cycles;
    end
    busy_entries = 0;
    active_entries = 0;
    nodes = 0;
    match_possible = 0;
    match_certain = 0;
    for (int e = 0; e < entry_slots; e++) begin
      busy = e_txns[e].size() > 0 || e_wait[e].size() > 0;
      active = e_wait[e].size() > 0;
      foreach (e_txns[e][i]) begin
        if (!possibly_done(e_txns[e][i], rise)) active = 1'b1;
      end
      if (busy) begin
        busy_entries++;
        nodes += 1 + e_wait[e].size();
      end else if (e_release_rise[e] > decided_by) begin
        busy_entries++;
        nodes += e_release_nodes[e];
      end
      if (active) active_entries++;
      if ((busy || e_release_time[e] >= t_intake[t] - 4) && e_addr[e] == t_addr[t]) match_possible = 1'b1;
      if (active && e_addr[e] == t_addr[t]) match_certain = 1'b1;
    end
    lines = accept_data_q.size();
    for (int l = 0; l < line_slots; l++) begin
      if (l_owner[l] >= 0 || l_free_time[l] >= t_intake[t] - 6) lines++;
    end
    limit = capacity > 0 ? capacity : 24;

    // precedence that must hold
    if (t_bad[t] && !(kind == K_NACK && cause == C_MALFORMED)) fail($sformatf("malformed txn %0d got kind %0d cause %0d", t, kind, cause));
    if (!t_bad[t] && match_certain && kind == K_ACCEPT) fail($sformatf("txn %0d accepted while its line %h is active (DR-1)", t, t_addr[t]));
    if (!t_bad[t] && match_certain && !t_park_en[t] && !(kind == K_NACK && cause == C_CONFLICT)) fail($sformatf("txn %0d on an active line with parking off got kind %0d cause %0d", t, kind, cause));
    if (!t_bad[t] && !match_possible && capacity > 0 && active_entries >= capacity && !(kind == K_NACK && cause == C_TRACKER_FULL)) fail($sformatf("txn %0d not NACKed with a full tracker (kind %0d cause %0d)", t, kind, cause));

    case (kind)
      K_ACCEPT: begin
        if (cause != 0) fail($sformatf("ACCEPT of txn %0d with cause %0d", t, cause));
        if (entry >= (capacity > 0 ? capacity : 48)) fail($sformatf("txn %0d accepted on entry %0d beyond capacity %0d", t, entry, capacity));
        if (e_wait[entry].size() > 0) fail($sformatf("txn %0d accepted on entry %0d that holds parked requests", t, entry));
        foreach (e_txns[entry][i]) begin
          if (!possibly_done(e_txns[entry][i], rise)) fail($sformatf("txn %0d accepted on entry %0d still held by txn %0d", t, entry, e_txns[entry][i]));
        end
        e_txns[entry].push_back(t);
        e_addr[entry] = t_addr[t];
        e_used[entry] = 1'b1;
        t_state[t] = S_ACTIVE;
        t_entry[t] = entry;
        t_age[t] = age_counter++;
        n_accept++;
        if (is_data(t)) begin
          accept_data_q.push_back(t);
          pair_memory();
        end else begin
          if (acks_of(t) == 0) t_done_time[t] = t_intake[t];
          make_ackable(t);
          release_early(t);
        end
      end
      K_PARK: begin
        if (cause != 0) fail($sformatf("PARK of txn %0d with cause %0d", t, cause));
        if (!t_park_en[t]) fail($sformatf("txn %0d parked with parking off", t));
        if (!e_used[entry] || e_addr[entry] != t_addr[t]) fail($sformatf("txn %0d parked on entry %0d of another line", t, entry));
        e_wait[entry].push_back(t);
        t_state[t] = S_PARKED;
        t_entry[t] = entry;
        n_park++;
      end
      K_NACK: begin
        if (entry != 0) fail($sformatf("NACK of txn %0d with entry %0d", t, entry));
        case (cause)
          C_MALFORMED: if (!t_bad[t]) fail($sformatf("txn %0d NACKed MALFORMED without req_bad", t));
          C_CONFLICT: if (t_park_en[t] || !match_possible) fail($sformatf("txn %0d NACKed CONFLICT (parking %0d, match %0d)", t, t_park_en[t], match_possible));
          C_NODES_FULL: if (nodes < NODES) fail($sformatf("txn %0d NACKed NODES_FULL with at most %0d nodes in use", t, nodes));
          C_WQ_BUSY: begin
            bit waking;
            waking = cycle - last_wake_hint <= 64;
            for (int e = 0; e < entry_slots; e++) begin
              if (e_wait[e].size() > 0 && (e_txns[e].size() == 0 || possibly_done(e_txns[e][$], rise))) waking = 1'b1;
            end
            if (!t_park_en[t] || !match_possible || !waking) fail($sformatf("txn %0d NACKed WQ_BUSY (parking %0d, match %0d, wake %0d)", t, t_park_en[t], match_possible, waking));
          end
          C_TRACKER_FULL: if (match_certain || busy_entries < limit) fail($sformatf("txn %0d NACKed TRACKER_FULL with %0d entries busy, match %0d", t, busy_entries, match_certain));
          C_LINES_FULL: if (!is_data(t) || match_certain || lines < LINES) fail($sformatf("txn %0d NACKed LINES_FULL (opcode %0d, at most %0d lines)", t, opcode_of(t), lines));
          default: fail($sformatf("txn %0d NACKed with cause %0d", t, cause));
        endcase
        t_state[t] = S_NACKED;
        n_nack++;
        n_nack_epoch++;
        cause_count[cause]++;
      end
      default: fail($sformatf("txn %0d got reserved kind %0d", t, kind));
    endcase
  endfunction

  function automatic void release_early(int t);
    foreach (early_q[i]) begin
      if (int'(early_q[i][32:17]) == t) begin
        logic [39:0] held;
        held = early_q[i];
        early_q.delete(i);
        release_entry(held[39:35], held[34:0], cycle + 1);
        return;
      end
    end
  endfunction

  // release checks
  function automatic void release_entry(logic [4:0] line, logic [34:0] header, int rise);
    int entry;
    int t;
    entry = int'(header[5:0]);
    t = int'(header[32:17]);
    if (t < next_txn && (t_state[t] == S_FLIGHT || t_state[t] == S_PARKED)) begin
      if (is_data(t) || acks_of(t) != 0) fail($sformatf("release of txn %0d before its accept, with acks or data outstanding", t));
      early_q.push_back({line, header});
      return;
    end
    if (e_txns[entry].size() == 0) fail($sformatf("release of entry %0d that holds no transaction", entry));
    if (e_txns[entry][0] != t) fail($sformatf("release of txn_id %0d on entry %0d, expected txn %0d", t, entry, e_txns[entry][0]));
    if (header[16:6] !== t_kept[t][14:4]) fail($sformatf("release requester %h of txn %0d, expected %h", header[16:6], t, t_kept[t][14:4]));
    if (header[34] !== !is_data(t)) fail($sformatf("release nodata %0d of txn %0d with opcode %0d", header[34], t, opcode_of(t)));
    if (is_data(t)) begin
      if (header[33] !== t_fwd[t]) fail($sformatf("release source %0d of txn %0d, expected %0d", header[33], t, t_fwd[t]));
      if (int'(line) != t_line[t]) fail($sformatf("release line %0d of txn %0d, expected %0d", line, t, t_line[t]));
    end else if (header[33] !== 1'b0) fail($sformatf("release source %0d of txn %0d with nodata", header[33], t));
    if (!possibly_done(t, rise)) fail($sformatf("txn %0d released before complete (acks %0d of %0d, mem %0d, fwd %0d, opcode %0d, line %0d, woken %0d, accepted at %0d, rise %0d)", t, t_acks_sent[t], acks_of(t), t_mem_time[t], t_fwd_time[t], opcode_of(t), t_line[t], t_woken[t], t_dec_time[t], rise));
    t_rel_rise[t] = rise;
    t_rel_source[t] = header[33];
    void'(e_txns[entry].pop_front());
    if (e_wait[entry].size() > 0) last_wake_hint = cycle;
    e_release_time[entry] = cycle;
    e_release_rise[entry] = rise;
    if (t_done_time[t] > e_last_done[entry]) e_last_done[entry] = t_done_time[t];
    e_release_nodes[entry] = 1 + e_wait[entry].size();
    t_state[t] = S_DONE;
    release_log.push_back(t);
    n_release++;
    n_checked++;
    if (is_data(t)) begin
      if (t_mem_time[t] >= 0) schedule_free(t);
      foreach (held_mem[i]) begin
        if (held_mem[i] == t && !hold_mem) begin
          held_mem.delete(i);
          schedule_mem(t);
          break;
        end
      end
    end
  endfunction

  function automatic void clear_model();
    foreach (req_queue[i]) t_state[req_queue[i]] = S_LOST;
    req_queue.delete();
    for (int t = 0; t < next_txn; t++) begin
      if (t_state[t] == S_FLIGHT || t_state[t] == S_ACTIVE || t_state[t] == S_PARKED || t_state[t] == S_QUEUED) t_state[t] = S_LOST;
    end
    for (int e = 0; e < entry_slots; e++) begin
      e_txns[e].delete();
      e_wait[e].delete();
      e_used[e] = 1'b0;
      e_release_time[e] = -100;
      e_release_rise[e] = -100;
    end
    for (int l = 0; l < line_slots; l++) begin
      l_owner[l] = -1;
      l_free_time[l] = -100;
    end
    flight_q.delete();
    accept_data_q.delete();
    mrq_q.delete();
    snoop_q.delete();
    deferred_q.delete();
    fwd_expect_q.delete();
    mem_q.delete();
    free_q.delete();
    held_mem.delete();
    held_free.delete();
    early_q.delete();
    req_busy = 1'b0;
    snp_busy = 1'b0;
    snp_second = 1'b0;
    dec_seen = 1'b0;
    dec_last_rise = -100;
    dec_last_take = -100;
    mrq_seen = 1'b0;
    fwd_seen = 1'b0;
    rel_seen = 1'b0;
    n_nack_epoch = 0;
    nack_pulses = 0;
  endfunction

  function automatic int pick_event(ref event_t queue [$]);
    foreach (queue[i]) begin
      if (queue[i].due <= cycle) return i;
    end
    return -1;
  endfunction

  // transfers seen at this edge
  function automatic void monitor();
    if (req_valid && req_ready) begin
      t_state[req_cur] = S_FLIGHT;
      t_intake[req_cur] = cycle;
      t_park_en[req_cur] = cfg_park_en;
      flight_q.push_back(req_cur);
      req_busy = 1'b0;
    end

    if (snp_valid && snp_ready) begin
      if (snp_cur.forward && !snp_second) begin
        if (snp_cur.txn >= 0 && is_data(snp_cur.txn)) fwd_expect_q.push_back('{snp_cur.txn, 5'(t_line[snp_cur.txn]), 1'b0, snp_cur.beat0});
        snp_second = 1'b1;
      end else begin
        if (snp_cur.txn >= 0) begin
          int t;
          t = snp_cur.txn;
          if (snp_cur.forward && is_data(t)) begin
            fwd_expect_q.push_back('{t, 5'(t_line[t]), 1'b1, snp_cur.beat1});
            t_fwd[t] = 1'b1;
            t_fwd_time[t] = cycle;
          end
          t_acks_sent[t]++;
          t_last_ack[t] = cycle;
          update_done(t);
        end
        snp_busy = 1'b0;
        snp_second = 1'b0;
      end
    end

    if (dec_valid) begin
      if (!dec_seen) begin
        dec_seen = 1'b1;
        dec_rise = cycle;
        dec_hold = dec_hdr;
      end else if (dec_hdr !== dec_hold) fail("dec_hdr changed while dec_valid waited for dec_ready");
      if (dec_ready) begin
        decide(dec_hdr, dec_rise);
        dec_seen = 1'b0;
        dec_last_rise = dec_rise;
        dec_last_take = cycle;
      end
    end else if (dec_seen) fail("dec_valid fell before dec_ready");

    if (mrq_valid) begin
      if (!mrq_seen) begin
        mrq_seen = 1'b1;
        mrq_hold = {mrq_addr, mrq_line, mrq_attr};
      end else if ({mrq_addr, mrq_line, mrq_attr} !== mrq_hold) fail("mrq payload changed while mrq_valid waited");
      if (mrq_ready) begin
        mrq_q.push_back('{mrq_addr, mrq_line, mrq_attr});
        mrq_seen = 1'b0;
        pair_memory();
      end
    end else if (mrq_seen) fail("mrq_valid fell before mrq_ready");

    if (fwd_valid) begin
      if (!fwd_seen) begin
        fwd_seen = 1'b1;
        fwd_hold = {fwd_line, fwd_beat, fwd_data};
      end else if ({fwd_line, fwd_beat, fwd_data} !== fwd_hold) fail("fwd payload changed while fwd_valid waited");
      if (fwd_ready) begin
        beat_t expected;
        if (fwd_expect_q.size() == 0) fail($sformatf("unexpected forward beat on line %0d", fwd_line));
        expected = fwd_expect_q.pop_front();
        if (fwd_line !== expected.line || fwd_beat !== expected.beat || fwd_data !== expected.data) fail($sformatf("forward beat line %0d beat %0d, expected line %0d beat %0d (txn %0d)%s", fwd_line, fwd_beat, expected.line, expected.beat, expected.txn, fwd_data !== expected.data ? " with other data" : ""));
        n_fwd_beats++;
        n_checked++;
        fwd_seen = 1'b0;
      end
    end else if (fwd_seen) fail("fwd_valid fell before fwd_ready");

    if (rel_valid) begin
      if (!rel_seen) begin
        rel_seen = 1'b1;
        rel_rise = cycle;
        rel_hold = {rel_line, rel_hdr};
      end else if ({rel_line, rel_hdr} !== rel_hold) fail("rel payload changed while rel_valid waited");
      if (rel_ready) begin
        // the beats of the forward that a release names stay on offer until they are taken
        if (rel_hdr[33] && !rel_hdr[34] && !fwd_valid) begin
          foreach (fwd_expect_q[i]) begin
            if (fwd_expect_q[i].txn == int'(rel_hdr[32:17])) fail($sformatf("release of txn %0d while its forward beat %0d is not offered on fwd", fwd_expect_q[i].txn, fwd_expect_q[i].beat));
          end
        end
        release_entry(rel_line, rel_hdr, rel_rise);
        rel_seen = 1'b0;
      end
    end else if (rel_seen) fail("rel_valid fell before rel_ready");

    // arrival and free events seen by the dut at this edge
    if (ord_mem_valid) begin
      t_mem_time[mem_cur] = cycle;
      update_done(mem_cur);
      if (t_state[mem_cur] == S_DONE) schedule_free(mem_cur);
    end
    if (ord_free_valid) begin
      if (l_owner[ord_free_line] != free_cur) fail("bench freed a line it does not own");
      l_owner[ord_free_line] = -1;
      l_free_time[ord_free_line] = cycle;
    end

    if (sts_nack) nack_pulses++;
  endfunction

  function automatic void check_reset_outputs();
    if (req_ready || snp_ready || dec_valid || mrq_valid || fwd_valid || rel_valid || sts_nack) fail($sformatf("ready or valid high in reset (req_ready %0d snp_ready %0d dec %0d mrq %0d fwd %0d rel %0d nack %0d)", req_ready, snp_ready, dec_valid, mrq_valid, fwd_valid, rel_valid, sts_nack));
    if (sts_trk_occ != 0 || sts_wq_occ != 0 || sts_trk_full || sts_wq_full) fail("status not cleared in reset");
  endfunction

  // next values of the driven inputs
  function automatic void drive();
    int index;
    if (reset_count > 0) begin
      if (!reset_started) clear_model();
      reset_started = 1'b1;
      reset_count--;
      rst_n <= 1'b0;
      req_valid <= 1'b0;
      snp_valid <= 1'b0;
      ord_mem_valid <= 1'b0;
      ord_free_valid <= 1'b0;
      dec_ready <= 1'b0;
      mrq_ready <= 1'b0;
      fwd_ready <= 1'b0;
      rel_ready <= 1'b0;
      return;
    end
    if (reset_started) reset_end_cycle = cycle + 1;
    reset_started = 1'b0;
    rst_n <= 1'b1;

    // request
    if (!req_busy && req_queue.size() > 0 && (random_range(0, 99) >= req_gap_pct || reset_end_cycle == cycle + 1)) begin
      req_cur = req_queue.pop_front();
      if (req_cur >= MAX_TXN) fail("transaction table full");
      prepare_request(req_cur);
      req_busy = 1'b1;
      req_valid <= 1'b1;
      req_data <= {t_addr[req_cur], t_kept[req_cur]};
      req_bad <= t_bad[req_cur];
    end else if (!req_busy) begin
      req_valid <= 1'b0;
      req_data <= {$urandom, $urandom, $urandom, $urandom};
      req_bad <= 1'($urandom);
    end

    // snoop
    if (!snp_busy) begin
      index = -1;
      foreach (snoop_q[i]) begin
        if (snoop_q[i].due <= cycle) begin
          index = i;
          break;
        end
      end
      if (index >= 0) begin
        snp_cur = snoop_q[index];
        snoop_q.delete(index);
        snp_busy = 1'b1;
        snp_second = 1'b0;
      end
    end
    if (snp_busy) begin
      snp_valid <= 1'b1;
      snp_hdr <= {snp_second, snp_cur.forward, 6'(snp_cur.entry)};
      snp_data <= snp_second ? snp_cur.beat1 : snp_cur.beat0;
    end else begin
      snp_valid <= 1'b0;
      snp_hdr <= 8'($urandom);
      snp_data <= random_data();
    end

    // arrival and free events
    index = pick_event(mem_q);
    ord_mem_valid <= index >= 0;
    if (index >= 0) begin
      mem_cur = mem_q[index].txn;
      ord_mem_line <= 5'(mem_q[index].line);
      mem_q.delete(index);
    end else ord_mem_line <= 5'($urandom);
    index = pick_event(free_q);
    ord_free_valid <= index >= 0;
    if (index >= 0) begin
      free_cur = free_q[index].txn;
      ord_free_line <= 5'(free_q[index].line);
      free_q.delete(index);
    end else ord_free_line <= 5'($urandom);

    // back-pressure
    if (dec_pulse > 0) dec_ready <= !dec_stop && cycle % dec_pulse == 0;
    else dec_ready <= !dec_stop && random_range(0, 99) < dec_ready_pct;
    mrq_ready <= !mrq_stop && random_range(0, 99) < mrq_ready_pct;
    fwd_ready <= !fwd_stop && random_range(0, 99) < fwd_ready_pct;
    rel_ready <= !rel_stop && random_range(0, 99) < rel_ready_pct;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1) check_reset_outputs();
    end else begin
      if (reset_edges > 0 && (sts_trk_occ != 0 || sts_wq_occ != 0)) fail("status not zero in the first cycle after reset");
      reset_edges = 0;
      monitor();
    end
    drive();
  end

  // The functional constraints drop the setup check of scan data, which is safe
  // only while scan_en stays 0, so every run fails at the first edge where it is not.
  always @(posedge clk) begin : scan_en_low
    if (scan_en !== 1'b0) fail($sformatf("scan_en_low: scan_en is %b in a functional test", scan_en));
  end

  // bad input for the check above: scan_en high for one cycle
  always @(posedge clk) begin
    if (scan_en_pulse > 0) scan_en <= cycle == scan_en_pulse;
  end

  // control helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit decided();
    return req_queue.size() == 0 && !req_busy && flight_q.size() == 0 && !dec_seen;
  endfunction

  task automatic settle_body(int limit);
    int start;
    start = cycle;
    while (!decided()) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("requests not decided after %0d cycles (%0d queued, %0d in flight)", limit, req_queue.size(), flight_q.size()));
    end
    wait_cycles(8);
  endtask

  function automatic int busy_entries();
    int count;
    count = 0;
    for (int e = 0; e < entry_slots; e++) if (e_txns[e].size() > 0 || e_wait[e].size() > 0) count++;
    return count;
  endfunction

  function automatic int owned_lines();
    int count;
    count = 0;
    for (int l = 0; l < line_slots; l++) if (l_owner[l] >= 0) count++;
    return count;
  endfunction

  function automatic bit quiet();
    return decided() && early_q.size() == 0 && accept_data_q.size() == 0 && mrq_q.size() == 0 && snoop_q.size() == 0
      && deferred_q.size() == 0 && !snp_busy && fwd_expect_q.size() == 0 && mem_q.size() == 0
      && free_q.size() == 0 && held_mem.size() == 0 && held_free.size() == 0
      && busy_entries() == 0 && owned_lines() == 0 && !mrq_seen && !fwd_seen && !rel_seen;
  endfunction

  task automatic release_acks();
    foreach (deferred_q[i]) begin
      snoop_t item;
      item = deferred_q[i];
      item.due = cycle + random_range(0, ack_delay_max);
      snoop_q.push_back(item);
    end
    deferred_q.delete();
  endtask

  task automatic release_acks_of(int t);
    int i;
    i = 0;
    while (i < deferred_q.size()) begin
      if (deferred_q[i].txn == t) begin
        snoop_t item;
        item = deferred_q[i];
        item.due = cycle;
        snoop_q.push_back(item);
        deferred_q.delete(i);
      end else i++;
    end
  endtask

  task automatic release_mem();
    while (held_mem.size() > 0) schedule_mem(held_mem.pop_front());
  endtask

  task automatic free_line(int line);
    foreach (held_free[i]) begin
      if (t_line[held_free[i]] == line) begin
        free_q.push_back('{held_free[i], line, cycle});
        held_free.delete(i);
        return;
      end
    end
    fail($sformatf("line %0d is not held", line));
  endtask

  task automatic release_free();
    while (held_free.size() > 0) begin
      int t;
      t = held_free.pop_front();
      free_q.push_back('{t, t_line[t], cycle + random_range(1, free_delay_max)});
    end
  endtask

  task automatic status_body(int trk, int wq);
    wait_cycles(6);
    if (sts_trk_occ != 6'(trk)) fail($sformatf("sts_trk_occ %0d, expected %0d", sts_trk_occ, trk));
    if (sts_trk_full !== (trk == capacity)) fail($sformatf("sts_trk_full %0d with %0d of %0d entries", sts_trk_full, trk, capacity));
    if (sts_wq_occ != 9'(wq)) fail($sformatf("sts_wq_occ %0d, expected %0d", sts_wq_occ, wq));
    if (sts_wq_full !== (wq == NODES)) fail($sformatf("sts_wq_full %0d with %0d nodes", sts_wq_full, wq));
    if (nack_pulses != n_nack_epoch) fail($sformatf("%0d sts_nack pulses for %0d NACK decisions", nack_pulses, n_nack_epoch));
  endtask

  task automatic calm();
    dec_ready_pct = 100;
    mrq_ready_pct = 100;
    fwd_ready_pct = 100;
    rel_ready_pct = 100;
    dec_stop = 0;
    mrq_stop = 0;
    fwd_stop = 0;
    rel_stop = 0;
    req_gap_pct = 0;
    ack_delay_max = 3;
    mem_delay_max = 3;
    free_delay_max = 3;
    fwd_pct = 0;
  endtask

  task automatic drain_body(int limit);
    int start;
    start = cycle;
    auto_ack = 1;
    hold_mem = 0;
    hold_mem_for_forward = 0;
    hold_free = 0;
    dec_stop = 0;
    mrq_stop = 0;
    fwd_stop = 0;
    rel_stop = 0;
    release_acks();
    release_mem();
    release_free();
    while (!quiet()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $display("pending: queued %0d flight %0d data %0d mrq %0d snoop %0d fwd %0d mem %0d free %0d entries %0d lines %0d",
          req_queue.size(), flight_q.size(), accept_data_q.size(), mrq_q.size(), snoop_q.size(), fwd_expect_q.size(),
          mem_q.size(), free_q.size(), busy_entries(), owned_lines());
        for (int e = 0; e < entry_slots; e++) begin
          if (e_txns[e].size() > 0 || e_wait[e].size() > 0) $display("entry %0d: %0d txns (first %0d) %0d parked", e, e_txns[e].size(), e_txns[e].size() > 0 ? e_txns[e][0] : -1, e_wait[e].size());
        end
        fail($sformatf("traffic not drained after %0d cycles", limit));
      end
    end
    status_body(0, 0);
  endtask

  task automatic expect_body(int t, int kind, int cause);
    if (t_state[t] == S_QUEUED || t_state[t] == S_FLIGHT) fail($sformatf("txn %0d not decided", t));
    if (t_kind[t] != kind || t_cause[t] != cause) fail($sformatf("txn %0d got kind %0d cause %0d, expected kind %0d cause %0d", t, t_kind[t], t_cause[t], kind, cause));
  endtask

  task automatic wait_state_body(int t, int state, int limit);
    int start;
    start = cycle;
    while (t_state[t] != state) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("txn %0d did not reach state %0d", t, state));
    end
  endtask

  // heavy checks run in one service process, so that each call site stays small
  localparam int CMD_SETTLE = 1;
  localparam int CMD_DRAIN = 2;
  localparam int CMD_STATUS = 3;
  localparam int CMD_EXPECT = 4;
  localparam int CMD_STATE = 5;

  int command;
  int command_arg [3];

  task automatic run_command(int code, int a, int b, int c);
    command_arg[0] = a;
    command_arg[1] = b;
    command_arg[2] = c;
    command = code;
    while (command != 0) @(posedge clk);
  endtask

  task automatic settle(int limit = 4000);
    run_command(CMD_SETTLE, limit, 0, 0);
  endtask

  task automatic drain(int limit = 30000);
    run_command(CMD_DRAIN, limit, 0, 0);
  endtask

  task automatic check_status(int trk, int wq);
    run_command(CMD_STATUS, trk, wq, 0);
  endtask

  task automatic expect_decision(int t, int kind, int cause);
    run_command(CMD_EXPECT, t, kind, cause);
  endtask

  task automatic wait_state(int t, int state);
    run_command(CMD_STATE, t, state, 0);
  endtask

  initial begin
    command = 0;
    forever begin
      @(posedge clk);
      case (command)
        CMD_SETTLE: settle_body(command_arg[0]);
        CMD_DRAIN: drain_body(command_arg[0]);
        CMD_STATUS: status_body(command_arg[0], command_arg[1]);
        CMD_EXPECT: expect_body(command_arg[0], command_arg[1], command_arg[2]);
        CMD_STATE: wait_state_body(command_arg[0], command_arg[1], 4000);
        default: ;
      endcase
      command = 0;
    end
  end

  // fills the tracker with acks held; returns with every entry taken
  task automatic discover(ref int accepted [$]);
    int first;
    int count;
    int probe;
    calm();
    auto_ack = 0;
    accepted.delete();

    // isolated request for the decision latency
    probe = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    settle();
    expect_decision(probe, K_ACCEPT, 0);
    accepted.push_back(probe);
    decision_cycles = t_rise[probe] - t_intake[probe];

    first = next_txn;
    for (int i = 0; i < 51; i++) void'(new_request(random_addr(), OP_CLEAN_UNIQUE, 1 + (i % 3), 0));
    settle();
    count = 1;
    for (int t = first; t < next_txn; t++) begin
      if (t_kind[t] == K_ACCEPT && count == t - first + 1) begin
        count++;
        accepted.push_back(t);
      end else expect_decision(t, K_NACK, C_TRACKER_FULL);
    end
    capacity = count;
    $display("tracker capacity %0d entries", capacity);
    if (capacity < 24 || capacity > 48) fail($sformatf("tracker capacity %0d outside 24 to 48", capacity));
    if (EXPECTED_ENTRIES != 0 && capacity != EXPECTED_ENTRIES) fail($sformatf("tracker capacity %0d, expected %0d", capacity, EXPECTED_ENTRIES));
    check_status(capacity, capacity);
  endtask

  task automatic measure_release();
    int t;
    calm();
    auto_ack = 0;
    t = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    settle();
    release_acks_of(t);
    wait_state(t, S_DONE);
    release_cycles = t_rel_rise[t] - t_last_ack[t];
  endtask

  // traffic mixes
  logic [45:0] hot [32];
  int          hot_count;
  int          hot_pct;
  int          bad_pct;
  int          cu_pct;
  int          acks_max;
  int          stray_pct;
  bit          traffic_stop;

  function automatic int random_request();
    logic [45:0] addr;
    int opcode;
    int acks;
    addr = random_range(0, 99) < hot_pct ? hot[random_range(0, hot_count - 1)] : random_addr();
    opcode = random_range(0, 99) < cu_pct ? OP_CLEAN_UNIQUE : random_range(0, 1);
    acks = random_range(0, 9) == 0 ? random_range(0, 31) : random_range(0, acks_max);
    return new_request(addr, opcode, acks, random_range(0, 99) < bad_pct);
  endfunction

  task automatic traffic(int count);
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while (req_queue.size() >= 2) @(posedge clk);
      void'(random_request());
      if (stray_pct > 0 && random_range(0, 99) < stray_pct && capacity < 64) begin
        snoop_t item;
        item.txn = -1;
        item.entry = random_range(capacity, 63);
        item.forward = random_range(0, 1);
        item.due = cycle;
        item.beat0 = random_data();
        item.beat1 = random_data();
        snoop_q.push_back(item);
      end
    end
  endtask

  task automatic random_knobs();
    dec_ready_pct = random_range(30, 100);
    mrq_ready_pct = random_range(30, 100);
    fwd_ready_pct = random_range(30, 100);
    rel_ready_pct = random_range(30, 100);
    req_gap_pct = random_range(0, 40);
    ack_delay_max = random_range(0, 30);
    mem_delay_max = random_range(1, 40);
    free_delay_max = random_range(1, 30);
    fwd_pct = random_range(0, 60);
    hot_count = random_range(2, 32);
    hot_pct = random_range(20, 90);
    cu_pct = random_range(10, 60);
    acks_max = random_range(0, 4);
  endtask

  task automatic staller(int end_cycle);
    while (cycle < end_cycle) begin
      wait_cycles(random_range(50, 300));
      case (random_range(0, 3))
        0: dec_stop = 1;
        1: mrq_stop = 1;
        2: fwd_stop = 1;
        default: rel_stop = 1;
      endcase
      wait_cycles(random_range(10, 60));
      dec_stop = 0;
      mrq_stop = 0;
      fwd_stop = 0;
      rel_stop = 0;
    end
  endtask

  // every entry and every node can be taken again
  task automatic check_pools();
    int holders [$];
    int first;
    calm();
    auto_ack = 0;
    holders.delete();
    for (int i = 0; i <= capacity; i++) holders.push_back(new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0));
    settle();
    for (int i = 0; i < capacity; i++) expect_decision(holders[i], K_ACCEPT, 0);
    expect_decision(holders[capacity], K_NACK, C_TRACKER_FULL);
    first = next_txn;
    for (int i = 0; i <= NODES - capacity; i++) void'(new_request(t_addr[holders[i % capacity]], OP_CLEAN_UNIQUE, 0, 0));
    settle();
    for (int t = first; t < next_txn; t++) begin
      if (t - first < NODES - capacity) expect_decision(t, K_PARK, 0);
      else expect_decision(t, K_NACK, C_NODES_FULL);
    end
    check_status(capacity, NODES);
    drain();
  endtask

  // The release of an owner with an empty list frees the last entry, or with nodes set the last
  // wait-queue node. A probe to the owner's line or to another line, sent around the owner's ack,
  // is decided before the release against the owner's entry, or in the cycle of the release or
  // later as a new request that finds the freed entry and node.
  task automatic release_window(bit nodes);
    int holders [$];
    int first;
    int owner;
    int probe;
    int follower;
    int ahead;
    int spare;
    int freed;
    logic [45:0] addr;
    bit reached [2][2];

    calm();
    auto_ack = 0;
    holders.delete();
    for (int i = 0; i < (nodes ? 8 : capacity - 1); i++) holders.push_back(new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0));
    settle();
    foreach (holders[i]) expect_decision(holders[i], K_ACCEPT, 0);
    if (nodes) begin
      first = next_txn;
      for (int i = 0; i < NODES - 9; i++) void'(new_request(t_addr[holders[i % 8]], random_range(0, 2), 1, 0));
      settle();
      for (int t = first; t < next_txn; t++) expect_decision(t, K_PARK, 0);
      check_status(8, NODES - 1);
      cfg_park_en = 0;
      wait_cycles(4);
    end else check_status(capacity - 1, capacity - 1);

    for (int other = 0; other < 2; other++) begin
      for (int offset = -4; offset <= 6; offset++) begin
        owner = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
        settle();
        expect_decision(owner, K_ACCEPT, 0);
        addr = other ? random_addr() : t_addr[owner];
        if (offset < 0) begin
          probe = new_request(addr, OP_CLEAN_UNIQUE, 0, 0);
          wait_cycles(-offset);
          release_acks_of(owner);
        end else begin
          release_acks_of(owner);
          wait_cycles(offset);
          probe = new_request(addr, OP_CLEAN_UNIQUE, 0, 0);
        end

        // a request to the probe's line right behind it matches the entry that the probe takes
        follower = new_request(addr, OP_CLEAN_UNIQUE, 0, 0);
        settle();
        wait_state(owner, S_DONE);
        if (t_rise[probe] >= t_rel_rise[owner]) expect_decision(probe, K_ACCEPT, 0);
        else if (other) expect_decision(probe, K_NACK, nodes ? C_NODES_FULL : C_TRACKER_FULL);
        else if (nodes) expect_decision(probe, K_NACK, C_CONFLICT);
        else expect_decision(probe, K_PARK, 0);
        if (t_kind[probe] == K_ACCEPT && t_intake[follower] == t_intake[probe] + 1) begin
          if (nodes) expect_decision(follower, K_NACK, C_CONFLICT);
          else begin
            expect_decision(follower, K_PARK, 0);
            if (t_entry[follower] != t_entry[probe]) fail($sformatf("txn %0d parked on entry %0d behind txn %0d on entry %0d", follower, t_entry[follower], probe, t_entry[probe]));
          end
        end
        if (t_kind[probe] != K_NACK) wait_state(probe, S_DONE);
        if (t_kind[follower] != K_NACK) wait_state(follower, S_DONE);

        // decision cycle of an unheld probe, counted from the cycle of the release
        ahead = t_intake[probe] + decision_cycles - t_rel_rise[owner];
        if (ahead == 0 || ahead == 1) reached[other][ahead] = 1'b1;
      end
    end
    for (int other = 0; other < 2; other++) begin
      for (int i = 0; i < 2; i++) if (!reached[other][i]) fail($sformatf("probe %0s not due %0d cycles after the release", other ? "to another line" : "to the owner's line", i));
    end

    // Every entry in turn is freed by its holder's ack while the tracker is full, and a probe to a
    // new line, sent with the ack, takes it in its release cycle. A follower right behind the probe
    // goes to the probe's line, which it must find on that entry, or to the freed line, which it
    // must not find there.
    for (int stale = 0; stale < 2 && !nodes; stale++) begin
      foreach (holders[i]) begin
        spare = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
        settle();
        expect_decision(spare, K_ACCEPT, 0);
        freed = holders[i];
        release_acks_of(freed);
        probe = new_request(random_addr(), OP_CLEAN_UNIQUE, 0, 0);
        follower = new_request(stale ? t_addr[freed] : t_addr[probe], OP_CLEAN_UNIQUE, 0, 0);
        settle();
        wait_state(freed, S_DONE);
        if (t_rise[probe] != t_rel_rise[freed] || t_intake[follower] != t_intake[probe] + 1) fail($sformatf("probe %0d not decided in the release cycle of entry %0d, or its follower not right behind it", probe, t_entry[freed]));
        expect_decision(probe, K_ACCEPT, 0);
        if (t_entry[probe] != t_entry[freed]) fail($sformatf("probe %0d took entry %0d, entry %0d was freed", probe, t_entry[probe], t_entry[freed]));
        if (stale) expect_decision(follower, K_NACK, C_TRACKER_FULL);
        else begin
          expect_decision(follower, K_PARK, 0);
          if (t_entry[follower] != t_entry[probe]) fail($sformatf("txn %0d parked on entry %0d behind txn %0d on entry %0d", follower, t_entry[follower], probe, t_entry[probe]));
        end
        wait_state(probe, S_DONE);
        if (t_kind[follower] != K_NACK) wait_state(follower, S_DONE);
        holders[i] = spare;
      end
    end
    if (nodes) begin
      check_status(8, NODES - 1);
      cfg_park_en = 1;
    end else check_status(capacity - 1, capacity - 1);
    drain();
  endtask

  // tests
  task automatic test_capacity();
    int accepted [$];
    int parks;
    int first;
    int tracker_probe;
    int data_probe;
    int bad_probe;
    int conflict_probe;
    int nodes_probe;
    int lists [$];
    int fresh;
    int parker;
    int woken;

    discover(accepted);

    // every node taken by parked requests
    parks = NODES - capacity;
    first = next_txn;
    for (int i = 0; i < parks + 4; i++) begin
      void'(new_request(t_addr[accepted[i % capacity]], random_range(0, 2), random_range(0, 3), 0));
    end
    settle();
    for (int t = first; t < next_txn; t++) begin
      if (t - first < parks) expect_decision(t, K_PARK, 0);
      else expect_decision(t, K_NACK, C_NODES_FULL);
    end
    check_status(capacity, NODES);

    // cause precedence with tracker and nodes full
    tracker_probe = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    data_probe = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    bad_probe = new_request(t_addr[accepted[0]], OP_READ_UNIQUE, 1, 1);
    settle();
    expect_decision(tracker_probe, K_NACK, C_TRACKER_FULL);
    expect_decision(data_probe, K_NACK, C_TRACKER_FULL);
    expect_decision(bad_probe, K_NACK, C_MALFORMED);
    cfg_park_en = 0;
    conflict_probe = new_request(t_addr[accepted[1]], OP_READ_SHARED, 1, 0);
    settle();
    expect_decision(conflict_probe, K_NACK, C_CONFLICT);
    cfg_park_en = 1;
    nodes_probe = new_request(t_addr[accepted[2]], OP_CLEAN_UNIQUE, 1, 0);
    settle();
    expect_decision(nodes_probe, K_NACK, C_NODES_FULL);

    // every parked request woken in order
    ack_delay_max = 6;
    drain();
    if (n_woken != parks) fail($sformatf("%0d woken heads, expected %0d", n_woken, parks));

    // Eight lists take every node, 248 of them with parked requests, while most entries are free.
    // A new line then has no node for its empty tail and is refused. A woken head frees a node for
    // the next new line, and a request parked on that line writes its tail without touching
    // another list.
    calm();
    auto_ack = 0;
    lists.delete();
    for (int i = 0; i < 8; i++) lists.push_back(new_request(random_addr(), random_range(0, 2), 1, 0));
    settle();
    foreach (lists[i]) expect_decision(lists[i], K_ACCEPT, 0);
    first = next_txn;
    for (int i = 0; i < NODES - 8; i++) void'(new_request(t_addr[lists[i % 8]], random_range(0, 2), random_range(1, 2), 0));
    settle();
    for (int t = first; t < next_txn; t++) expect_decision(t, K_PARK, 0);
    check_status(8, NODES);
    tracker_probe = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    data_probe = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    settle();
    expect_decision(tracker_probe, K_NACK, C_NODES_FULL);
    expect_decision(data_probe, K_NACK, C_NODES_FULL);
    check_status(8, NODES);
    woken = n_woken;
    release_acks_of(lists[0]);
    wait_state(first, S_ACTIVE);
    check_status(8, NODES - 1);
    fresh = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    settle();
    expect_decision(fresh, K_ACCEPT, 0);
    check_status(9, NODES);
    release_acks_of(first);
    wait_state(first + 8, S_ACTIVE);
    parker = new_request(t_addr[fresh], OP_READ_UNIQUE, 1, 0);
    settle();
    expect_decision(parker, K_PARK, 0);
    check_status(9, NODES);
    drain();
    for (int t = first; t < first + NODES - 8; t++) if (t_state[t] != S_DONE) fail($sformatf("parked txn %0d lost", t));
    if (t_state[parker] != S_DONE) fail("request parked on the new line lost");
    if (n_woken - woken != NODES - 8 + 1) fail($sformatf("%0d woken heads, expected %0d", n_woken - woken, NODES - 8 + 1));

    // malformed request with free resources
    bad_probe = new_request(random_addr(), OP_READ_SHARED, 0, 1);
    settle();
    expect_decision(bad_probe, K_NACK, C_MALFORMED);
    check_status(0, 0);

    // the last entry, then the last node, freed around a request's decision
    release_window(0);
    release_window(1);
  endtask

  task automatic test_lines();
    int accepted [$];
    int first;
    int batch;
    int cu_probe;
    int data_probe;
    int holder;
    int head;
    int late_cu;
    int late_data;
    int low;
    int high;

    discover(accepted);
    drain();

    // lowest free line first, every line held after release
    hold_free = 1;
    line_log.delete();
    batch = 0;
    while (batch < LINES) begin
      for (int i = 0; i < 16; i++) void'(new_request(random_addr(), random_range(0, 1), random_range(0, 2), 0));
      settle();
      batch += 16;
      while (held_free.size() < batch) @(posedge clk);
    end
    foreach (line_log[i]) if (line_log[i] != i) fail($sformatf("allocation %0d took line %0d, expected the lowest free line %0d", i, line_log[i], i));
    check_status(0, 0);

    // pool empty
    data_probe = new_request(random_addr(), OP_READ_UNIQUE, 1, 0);
    cu_probe = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    settle();
    expect_decision(data_probe, K_NACK, C_LINES_FULL);
    expect_decision(cu_probe, K_ACCEPT, 0);
    wait_state(cu_probe, S_DONE);

    // woken data head waits for a line while new requests pass it
    auto_ack = 0;
    holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    settle();
    head = new_request(t_addr[holder], OP_READ_SHARED, 2, 0);
    settle();
    expect_decision(holder, K_ACCEPT, 0);
    expect_decision(head, K_PARK, 0);
    release_acks();
    wait_state(holder, S_DONE);
    wait_cycles(20);
    if (t_state[head] != S_PARKED) fail("data head granted with the line pool empty");
    late_cu = new_request(random_addr(), OP_CLEAN_UNIQUE, 0, 0);
    late_data = new_request(random_addr(), OP_READ_SHARED, 0, 0);
    settle();
    expect_decision(late_cu, K_ACCEPT, 0);
    expect_decision(late_data, K_NACK, C_LINES_FULL);
    if (t_state[head] != S_PARKED) fail("data head granted with the line pool empty");
    free_line(9);
    wait_state(head, S_ACTIVE);
    wait_cycles(10);
    if (t_line[head] != 9) fail($sformatf("woken data head took line %0d, expected line 9", t_line[head]));
    release_acks();
    wait_state(head, S_DONE);

    // lowest first among returned lines
    free_line(20);
    wait_cycles(2);
    free_line(4);
    wait_cycles(6);
    low = new_request(random_addr(), OP_READ_SHARED, 0, 0);
    high = new_request(random_addr(), OP_READ_UNIQUE, 0, 0);
    settle();
    wait_cycles(10);
    if (t_line[low] != 4 || t_line[high] != 20) fail($sformatf("returned lines taken as %0d and %0d, expected 4 and 20", t_line[low], t_line[high]));
    drain();
  endtask

  task automatic test_wake();
    int accepted [$];
    int holder;
    int waiter;
    int holders [$];
    int waiters [$];
    int other;
    int stream [$];
    int counts [6] = '{0, 1, 5, 17, 31, 2};
    int holder_of [64];
    int entry;
    int nodes;
    int woken;

    discover(accepted);
    drain();
    auto_ack = 0;

    // one parked request
    holder = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    settle();
    waiter = new_request(t_addr[holder], OP_READ_UNIQUE, 3, 0);
    settle();
    expect_decision(waiter, K_PARK, 0);
    if (t_entry[waiter] != t_entry[holder]) fail("parked on another entry");
    release_acks();
    wait_state(waiter, S_ACTIVE);
    drain();

    // several parked requests with every kept field
    auto_ack = 0;
    holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 2, 0);
    settle();
    waiters.delete();
    for (int i = 0; i < 20; i++) waiters.push_back(new_request(t_addr[holder], i % 3, counts[i % 6], 0));
    settle();
    foreach (waiters[i]) expect_decision(waiters[i], K_PARK, 0);
    check_status(1, 21);
    ack_delay_max = 2;
    drain();

    // lists of 17 to 19 on every entry, so that each count passes 16
    entry = 0;
    while (entry < capacity) begin
      calm();
      auto_ack = 0;
      holders.delete();
      waiters.delete();
      for (int i = 0; i < capacity; i++) holders.push_back(new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0));
      settle();
      foreach (holders[i]) begin
        expect_decision(holders[i], K_ACCEPT, 0);
        holder_of[t_entry[holders[i]]] = holders[i];
      end
      nodes = capacity;
      while (entry < capacity && nodes + 17 + entry % 3 <= NODES) begin
        for (int i = 0; i < 17 + entry % 3; i++) waiters.push_back(new_request(t_addr[holder_of[entry]], random_range(0, 2), random_range(0, 2), 0));
        nodes += 17 + entry % 3;
        entry++;
      end
      settle();
      foreach (waiters[i]) expect_decision(waiters[i], K_PARK, 0);
      check_status(capacity, nodes);
      woken = n_woken;
      drain();
      foreach (waiters[i]) if (t_state[waiters[i]] != S_DONE) fail($sformatf("parked txn %0d on entry %0d not released", waiters[i], t_entry[waiters[i]]));
      if (n_woken - woken != waiters.size()) fail($sformatf("%0d woken heads, expected %0d", n_woken - woken, waiters.size()));
    end

    // four entries waking together
    auto_ack = 0;
    holders.delete();
    for (int i = 0; i < 4; i++) holders.push_back(new_request(random_addr(), random_range(0, 2), 1, 0));
    settle();
    for (int k = 0; k < 3; k++) foreach (holders[i]) void'(new_request(t_addr[holders[i]], random_range(0, 2), random_range(0, 2), 0));
    settle();
    check_status(4, 16);
    drain();

    // response back-pressure on woken heads
    auto_ack = 0;
    holders.delete();
    for (int i = 0; i < 3; i++) holders.push_back(new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0));
    settle();
    for (int k = 0; k < 2; k++) foreach (holders[i]) void'(new_request(t_addr[holders[i]], random_range(0, 2), random_range(0, 2), 0));
    settle();
    dec_stop = 1;
    release_acks();
    for (int i = 0; i < 4; i++) void'(new_request(random_addr(), random_range(0, 2), 1, 0));
    wait_cycles(60);
    dec_ready_pct = 30;
    dec_stop = 0;
    settle();
    dec_ready_pct = 100;
    drain();

    // a park in the cycle of a wake read
    for (int rep = 0; rep < 6; rep++) begin
      calm();
      auto_ack = 0;
      holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
      other = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
      settle();
      waiter = new_request(t_addr[holder], OP_CLEAN_UNIQUE, 0, 0);
      settle();
      expect_decision(waiter, K_PARK, 0);
      stream.delete();
      for (int i = 0; i < 40; i++) stream.push_back(new_request(t_addr[other], OP_CLEAN_UNIQUE, 0, 0));
      wait_cycles(rep + 4);
      release_acks_of(holder);
      settle();
      if (t_dec_time[waiter] > t_dec_time[stream[$]]) fail("woken head waited behind new requests");
      drain();
    end
    if (cause_count[C_WQ_BUSY] == 0) fail("no WQ_BUSY decision seen");
  endtask

  // woken heads granted in a row before a waiting new request wins, 0 for never
  localparam int WAKES_BEFORE_NEW = 0;

  localparam int NEW_ACCEPT = 0;
  localparam int NEW_NACK = 1;
  localparam int NEW_PARK = 2;

  // grants from the first one after a release on, 1 for a woken head and 0 for a new request,
  // while a head is staged at every grant
  function automatic void expect_grants(int heads, int news, ref bit order [$]);
    int run;
    order.delete();
    run = 0;
    while (heads > 0 || news > 0) begin
      if (heads > 0 && (news == 0 || WAKES_BEFORE_NEW == 0 || run < WAKES_BEFORE_NEW)) begin
        order.push_back(1'b1);
        heads--;
        run++;
      end else begin
        order.push_back(1'b0);
        news--;
        run = 0;
      end
    end
  endfunction

  // A holder with a list of dataless heads is released while decisions are held, with new
  // requests of the given kinds waiting behind the two that fill the decision buffer. Decisions
  // then leave one every pulse cycles, which gives each grant a staged head until the list is
  // empty. Data heads would wait for their memory reads, which the bench pairs with decisions
  // that it has seen, so they are left to the wake and lines tests.
  task automatic wake_chain(int chain, int pulse, input int kinds [$], ref int heads [$], ref int stream [$]);
    int holder;
    int other;
    int woken;
    int parks;
    int start;
    bit pending;
    bit order [$];
    calm();
    auto_ack = 0;
    holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    other = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    settle();
    heads.delete();
    for (int i = 0; i < chain; i++) heads.push_back(new_request(t_addr[holder], OP_CLEAN_UNIQUE, 0, 0));
    settle();
    foreach (heads[i]) expect_decision(heads[i], K_PARK, 0);
    woken = n_woken;

    grant_txn.delete();
    grant_woken.delete();
    grant_logging = 1;
    dec_stop = 1;
    stream.delete();
    for (int i = 0; i < kinds.size(); i++) begin
      case (kinds[i])
        NEW_NACK: stream.push_back(new_request(random_addr(), OP_READ_SHARED, 0, 1));
        NEW_PARK: stream.push_back(new_request(t_addr[other], OP_CLEAN_UNIQUE, 0, 0));
        default: stream.push_back(new_request(random_addr(), OP_CLEAN_UNIQUE, 0, 0));
      endcase
    end
    wait_cycles(20);
    release_acks_of(holder);
    wait_cycles(40);
    dec_pulse = pulse;
    dec_stop = 0;
    start = cycle;
    do begin
      @(posedge clk);
      pending = 1'b0;
      foreach (heads[i]) if (t_state[heads[i]] == S_PARKED) pending = 1'b1;
      foreach (stream[i]) if (t_state[stream[i]] == S_QUEUED || t_state[stream[i]] == S_FLIGHT) pending = 1'b1;
      if (cycle - start > 40 * pulse * (chain + kinds.size())) fail("woken heads and new requests not decided");
    end while (pending);
    dec_pulse = 0;
    grant_logging = 0;

    // the buffer took two new requests before the release
    expect_grants(chain, kinds.size() - 2, order);
    order.push_front(1'b0);
    order.push_front(1'b0);
    if (grant_woken.size() != order.size()) fail($sformatf("%0d grants logged, expected %0d", grant_woken.size(), order.size()));
    foreach (order[i]) begin
      if (grant_woken[i] != order[i]) fail($sformatf("grant %0d of %0d went to txn %0d (woken %0d), expected woken %0d with %0d heads in a row before a waiting request",
        i, order.size(), grant_txn[i], grant_woken[i], order[i], WAKES_BEFORE_NEW));
    end
    foreach (stream[i]) begin
      case (kinds[i])
        NEW_NACK: expect_decision(stream[i], K_NACK, C_MALFORMED);
        NEW_PARK: expect_decision(stream[i], K_PARK, 0);
        default: expect_decision(stream[i], K_ACCEPT, 0);
      endcase
    end
    drain();
    foreach (heads[i]) if (t_state[heads[i]] != S_DONE) fail($sformatf("woken head txn %0d lost", heads[i]));
    parks = 0;
    foreach (kinds[i]) if (kinds[i] == NEW_PARK) parks++;
    if (n_woken - woken != chain + parks) fail($sformatf("%0d woken heads, expected %0d", n_woken - woken, chain + parks));
  endtask

  // response back-pressure on woken heads that meet waiting new requests of every kind
  task automatic test_wake_backpressure();
    int accepted [$];
    int heads [$];
    int stream [$];
    int kinds [$];

    discover(accepted);
    drain();
    for (int chain = 5; chain <= 11; chain += 3) begin
      kinds.delete();
      for (int i = 0; i < 6; i++) kinds.push_back(i == 2 ? NEW_NACK : (i == 4 ? NEW_PARK : NEW_ACCEPT));
      wake_chain(chain, 16, kinds, heads, stream);
    end
  endtask

  // a request decided after its entry's release is accepted as new, and one decided before it is
  // parked, or refused when a wake read takes the wait queue in that cycle
  task automatic check_late(int late, int holder);
    if (t_rise[late] >= t_rel_rise[holder]) expect_decision(late, K_ACCEPT, 0);
    else if (t_kind[late] == K_NACK) expect_decision(late, K_NACK, C_WQ_BUSY);
    else expect_decision(late, K_PARK, 0);
  endtask

  task automatic test_race();
    int accepted [$];
    int first [$];
    int second [$];
    int holder;
    int late;
    int chain [$];
    int measured;
    bit swept [2][9];
    int owner;
    int head;
    int held_hits;
    int woken_hits;

    discover(accepted);
    drain();

    // back-to-back requests to one line
    auto_ack = 0;
    first.delete();
    second.delete();
    for (int i = 0; i < 8; i++) begin
      logic [45:0] addr;
      addr = random_addr();
      first.push_back(new_request(addr, random_range(0, 2), 1, 0));
      second.push_back(new_request(addr, random_range(0, 2), 1, 0));
    end
    settle();
    foreach (first[i]) begin
      if (t_intake[second[i]] != t_intake[first[i]] + 1) fail($sformatf("requests to one line taken at cycles %0d and %0d, not back to back", t_intake[first[i]], t_intake[second[i]]));
      expect_decision(first[i], K_ACCEPT, 0);
      expect_decision(second[i], K_PARK, 0);
      if (t_entry[second[i]] != t_entry[first[i]]) fail("back-to-back request parked on another entry");
    end
    drain();

    // back-to-back requests to two lines
    auto_ack = 0;
    first.delete();
    for (int i = 0; i < 20; i++) first.push_back(new_request(random_addr(), random_range(0, 2), 1, 0));
    settle();
    foreach (first[i]) begin
      expect_decision(first[i], K_ACCEPT, 0);
      if (i > 0 && t_intake[first[i]] != t_intake[first[i - 1]] + 1) fail($sformatf("requests %0d and %0d not back to back", first[i - 1], first[i]));
      if (i > 0 && t_entry[first[i]] == t_entry[first[i - 1]]) fail($sformatf("back-to-back requests %0d and %0d both took entry %0d", first[i - 1], first[i], t_entry[first[i]]));
    end
    drain();

    // back-to-back parks
    auto_ack = 0;
    chain.delete();
    holder = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    for (int i = 0; i < 6; i++) chain.push_back(new_request(t_addr[holder], random_range(0, 2), random_range(0, 3), 0));
    settle();
    expect_decision(holder, K_ACCEPT, 0);
    foreach (chain[i]) begin
      expect_decision(chain[i], K_PARK, 0);
      if (t_intake[chain[i]] != t_intake[i == 0 ? holder : chain[i - 1]] + 1) fail($sformatf("park %0d not back to back", chain[i]));
    end
    check_status(1, 7);
    drain();

    // last ack and a same-line request close together, with an empty and a non-empty list
    for (int list = 0; list < 2; list++) begin
      for (int offset = -6; offset <= 8; offset++) begin
        for (int op = 0; op < 3; op += 2) begin
          calm();
          auto_ack = 0;
          holder = new_request(random_addr(), op, 1, 0);
          settle();
          chain.delete();
          for (int i = 0; i < 2 * list; i++) chain.push_back(new_request(t_addr[holder], random_range(0, 2), 1, 0));
          settle();
          foreach (chain[i]) expect_decision(chain[i], K_PARK, 0);
          wait_cycles(8);
          if (offset < 0) begin
            late = new_request(t_addr[holder], random_range(0, 2), 1, 0);
            wait_cycles(-offset);
            release_acks_of(holder);
          end else begin
            release_acks_of(holder);
            wait_cycles(offset);
            late = new_request(t_addr[holder], random_range(0, 2), 1, 0);
          end
          settle();
          drain();
          measured = t_intake[late] - t_last_ack[holder];
          if (measured >= -4 && measured <= 4) swept[list][measured + 4] = 1'b1;

          // a park refused in the cycle of a wake read is sent again
          if (t_kind[late] == K_NACK) begin
            if (list == 0 || t_cause[late] != C_WQ_BUSY) fail($sformatf("same-line request %0d at offset %0d NACKed with cause %0d", late, measured, t_cause[late]));
            late = new_request(t_addr[late], opcode_of(late), acks_of(late), 0);
            drain();
          end
          if (t_state[late] != S_DONE) fail($sformatf("same-line request %0d at offset %0d not served", late, measured));
          foreach (chain[i]) if (t_state[chain[i]] != S_DONE) fail($sformatf("parked txn %0d not served", chain[i]));
        end
      end
    end
    for (int list = 0; list < 2; list++) begin
      for (int i = 0; i < 9; i++) if (!swept[list][i]) fail($sformatf("offset %0d from the last ack not reached with list %0d", i - 4, list));
    end

    // a same-line request waits in the decision stage while the entry it matched is freed, held
    // first by memory request back-pressure and then by a woken head of another entry. It is
    // decided against the entries in use in its decision cycle, so it is parked while the entry is
    // active and accepted as a new request once the entry is releasing with an empty list or free.
    held_hits = 0;
    for (int offset = 0; offset <= 12; offset++) begin
      calm();
      auto_ack = 0;
      holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
      settle();
      mrq_stop = 1;
      for (int i = 0; i < 2; i++) void'(new_request(random_addr(), OP_READ_SHARED, 1, 0));
      late = new_request(t_addr[holder], random_range(0, 2), 1, 0);
      while (t_state[late] != S_FLIGHT) @(posedge clk);
      wait_cycles(4);
      release_acks_of(holder);
      wait_cycles(offset);
      mrq_stop = 0;
      settle();
      check_late(late, holder);
      if (t_rise[late] - t_intake[late] > decision_cycles && t_intake[late] + 2 <= t_rel_rise[holder] && t_rise[late] >= t_rel_rise[holder]) held_hits++;
      drain();
    end
    woken_hits = 0;
    for (int lead = 0; lead <= 8; lead++) begin
      for (int gap = -3; gap <= 5; gap++) begin
        calm();
        auto_ack = 0;
        owner = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
        holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
        settle();
        head = new_request(t_addr[owner], OP_CLEAN_UNIQUE, 0, 0);
        settle();
        expect_decision(head, K_PARK, 0);
        release_acks_of(owner);
        wait_cycles(lead);
        if (gap < 0) begin
          release_acks_of(holder);
          wait_cycles(-gap);
          late = new_request(t_addr[holder], random_range(0, 2), 1, 0);
        end else begin
          late = new_request(t_addr[holder], random_range(0, 2), 1, 0);
          wait_cycles(gap);
          release_acks_of(holder);
        end
        settle();
        check_late(late, holder);
        if (t_rise[late] - t_intake[late] > decision_cycles && t_dec_time[head] == t_rise[late] - 1
            && t_intake[late] + 2 <= t_rel_rise[holder] && t_rise[late] >= t_rel_rise[holder]) woken_hits++;
        drain();
      end
    end
    $display("entry freed while the request waited: %0d times behind back-pressure, %0d times behind a woken head", held_hits, woken_hits);
    if (held_hits == 0 || woken_hits == 0) fail("no same-line request waited in the decision stage while its entry was freed");
    check_pools();
  endtask

  task automatic test_forward();
    int accepted [$];
    int holder;
    snoop_t item;

    discover(accepted);
    drain();
    hot_count = 1;
    hot_pct = 0;
    bad_pct = 0;
    cu_pct = 0;
    acks_max = 3;

    // forward only, memory data held until release
    fwd_pct = 100;
    hold_mem_for_forward = 1;
    for (int i = 0; i < 40; i++) begin
      while (req_queue.size() > 1) @(posedge clk);
      void'(new_request(random_addr(), random_range(0, 1), random_range(1, 3), 0));
    end
    settle();
    wait_cycles(200);
    drain();

    // forward before memory data
    fwd_pct = 100;
    mem_delay_max = 80;
    ack_delay_max = 2;
    traffic(40);
    drain();

    // forward after memory data
    mem_delay_max = 1;
    ack_delay_max = 40;
    fwd_pct = 50;
    traffic(40);
    drain();

    // a CLEAN_UNIQUE whose one ack is a forward completes with source 0
    calm();
    auto_ack = 0;
    fwd_pct = 100;
    holder = new_request(random_addr(), OP_CLEAN_UNIQUE, 1, 0);
    settle();
    expect_decision(holder, K_ACCEPT, 0);
    if (deferred_q.size() != 1 || !deferred_q[0].forward) fail("the ack of the nodata probe is not a forward");
    release_acks_of(holder);
    wait_state(holder, S_DONE);
    if (t_rel_source[holder] !== 1'b0) fail($sformatf("nodata release of txn %0d completed by a forward has source %0d", holder, t_rel_source[holder]));
    drain();

    // forward to a transaction without a line
    calm();
    fwd_pct = 100;
    cu_pct = 100;
    acks_max = 3;
    traffic(30);
    drain();

    // forward back-pressure
    calm();
    cu_pct = 0;
    fwd_pct = 100;
    fwd_ready_pct = 15;
    ack_delay_max = 4;
    traffic(60);
    drain();

    // stray acks to entries not in use
    calm();
    for (int i = 0; i < 8; i++) begin
      item.txn = -1;
      item.entry = i;
      item.forward = i % 2;
      item.due = cycle;
      item.beat0 = random_data();
      item.beat1 = random_data();
      snoop_q.push_back(item);
    end
    wait_cycles(40);
    if (n_fwd_beats == 0) fail("no forward beat checked");
    traffic(20);
    drain();

    // ack beyond the expected count
    calm();
    auto_ack = 0;
    hold_mem = 1;
    holder = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    settle();
    wait_cycles(6);
    release_acks_of(holder);
    item.txn = -1;
    item.entry = t_entry[holder];
    item.forward = 0;
    item.due = cycle;
    snoop_q.push_back(item);
    wait_cycles(30);
    if (t_state[holder] == S_DONE) fail("released without memory data");
    hold_mem = 0;
    release_mem();
    wait_state(holder, S_DONE);
    holder = new_request(t_addr[holder], OP_READ_SHARED, 2, 0);
    settle();
    drain();

    // a forward as the last ack releases as soon as a plain ack, with the memory data held
    measure_release();
    drain();
    calm();
    auto_ack = 0;
    hold_mem = 1;
    fwd_pct = 100;
    holder = new_request(random_addr(), OP_READ_SHARED, 1, 0);
    settle();
    release_acks_of(holder);
    wait_state(holder, S_DONE);
    if (!t_fwd[holder]) fail("the ack of the probe was not a forward");
    if (t_rel_rise[holder] - t_last_ack[holder] > release_cycles) fail($sformatf("forward to release in %0d cycles, plain ack in %0d", t_rel_rise[holder] - t_last_ack[holder], release_cycles));
    hold_mem = 0;
    drain();
  endtask

  task automatic test_order();
    int accepted [$];
    int group [$];
    int count;
    int prefix;

    discover(accepted);
    drain();
    count = capacity < 20 ? capacity : 20;

    for (int round = 0; round < 2; round++) begin
      calm();
      auto_ack = 0;
      hold_mem = round == 1;
      group.delete();
      for (int i = 0; i < count; i++) group.push_back(new_request(random_addr(), round == 0 ? OP_CLEAN_UNIQUE : OP_READ_SHARED, round == 0 ? 1 : 0, 0));
      settle();
      wait_cycles(10);
      rel_stop = 1;
      release_log.delete();

      // complete youngest first
      for (int i = count - 1; i >= 0; i--) begin
        if (round == 0) release_acks_of(group[i]);
        else begin
          foreach (held_mem[k]) if (held_mem[k] == group[i]) begin
            held_mem.delete(k);
            break;
          end
          mem_q.push_back('{group[i], t_line[group[i]], cycle});
        end
        wait_cycles(1);
      end
      wait_cycles(30);
      rel_stop = 0;
      while (release_log.size() < count) @(posedge clk);

      prefix = 0;
      while (prefix < release_log.size() && release_log[prefix] == group[count - 1 - prefix]) prefix++;
      if (prefix > 4) prefix = 4;
      for (int i = prefix + 1; i < release_log.size(); i++) begin
        if (t_age[release_log[i]] < t_age[release_log[i - 1]]) fail($sformatf("release %0d (txn %0d) younger than the next (txn %0d)", i - 1, release_log[i - 1], release_log[i]));
      end
      hold_mem = 0;
      drain();
    end
  endtask

  task automatic test_reset();
    int accepted [$];
    int probe;

    discover(accepted);
    drain();
    for (int rep = 0; rep < 5; rep++) begin
      random_knobs();
      bad_pct = 3;
      hot_count = 6;
      traffic_stop = 0;
      fork
        traffic(random_range(100, 400));
      join_none
      wait_cycles(random_range(60, 400));
      traffic_stop = 1;
      reset_count = random_range(2, 8);
      wait_cycles(2);
      foreach (req_queue[i]) t_state[req_queue[i]] = S_LOST;
      req_queue.delete();
      probe = new_request(random_addr(), random_range(0, 2), random_range(0, 2), 0);
      while (reset_count > 0) @(posedge clk);
      wait_cycles(5);
      if (t_intake[probe] != reset_end_cycle + 1 && t_intake[probe] != reset_end_cycle) fail($sformatf("request in the first cycle after reset taken at cycle %0d, reset ended at %0d", t_intake[probe], reset_end_cycle));
      traffic_stop = 0;
      traffic(50);
      calm();
      drain();
      if (t_state[probe] != S_DONE) fail("request after reset not served");
    end
  endtask

  task automatic test_random();
    int accepted [$];
    int stop;

    discover(accepted);
    drain();
    bad_pct = 3;
    stray_pct = 2;
    for (int segment = 0; segment < 6; segment++) begin
      random_knobs();
      cfg_park_en = segment != 2;
      stop = cycle + 4000;
      fork
        staller(stop);
      join_none
      traffic(1200);
      settle();
      while (cycle < stop) @(posedge clk);
      if (segment % 2 == 1) drain();
    end
    cfg_park_en = 1;
    calm();
    drain();
  endtask

  // run control
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("scan_en_pulse=%d", scan_en_pulse)) scan_en_pulse = 0;
    failed = 0;
    cycle = 0;
    next_txn = 0;
    capacity = 0;
    age_counter = 0;
    last_wake_hint = -1000;
    watchdog_cycles = 200000;
    dec_pulse = 0;
    grant_logging = 0;
    for (int i = 0; i < 8; i++) cause_count[i] = 0;
    for (int i = 0; i < 32; i++) hot[i] = random_addr();
    hot_count = 8;
    hot_pct = 50;
    bad_pct = 0;
    cu_pct = 30;
    acks_max = 3;
    stray_pct = 0;
    auto_ack = 1;
    hold_mem = 0;
    hold_mem_for_forward = 0;
    hold_free = 0;
    calm();
    scan_en = 0;
    scan_in = 0;
    cfg_park_en = 1;
    rst_n = 0;
    req_valid = 0;
    req_data = '0;
    req_bad = 0;
    snp_valid = 0;
    snp_hdr = '0;
    snp_data = '0;
    dec_ready = 0;
    mrq_ready = 0;
    fwd_ready = 0;
    rel_ready = 0;
    ord_mem_valid = 0;
    ord_mem_line = '0;
    ord_free_valid = 0;
    ord_free_line = '0;
    reset_count = 6;
    reset_started = 0;
    reset_edges = 0;
    decision_cycles = 0;
    release_cycles = 0;
    traffic_stop = 0;
    while (reset_count > 0) @(posedge clk);
    wait_cycles(2);

    case (test)
      "capacity": test_capacity();
      "lines": test_lines();
      "wake": test_wake();
      "wake_backpressure": test_wake_backpressure();
      "race": test_race();
      "forward": test_forward();
      "order": test_order();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    measure_release();
    drain();
    $display("decisions %0d (accept %0d park %0d nack %0d woken %0d) releases %0d forward beats %0d", n_accept + n_park + n_nack, n_accept, n_park, n_nack, n_woken, n_release, n_fwd_beats);
    $display("nack causes: tracker %0d nodes %0d wq %0d lines %0d malformed %0d conflict %0d", cause_count[1], cause_count[2], cause_count[3], cause_count[4], cause_count[5], cause_count[6]);
    $display("FIGURE slice_entries %0d", capacity);
    $display("FIGURE slice_decision_cycles %0d", decision_cycles);
    $display("FIGURE slice_ack_to_release_cycles %0d", release_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (n_checked == 0 || n_release == 0) fail("no transaction checked");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
