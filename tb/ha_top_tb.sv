`timescale 1ns/1ps

module ha_top_tb;

  localparam int MAX_REQUESTS = 12000;
  localparam int MAX_READS = 12000;

  // per slice, from the interface specification
  localparam int ENTRIES = 24;
  localparam int LINES   = 32;
  localparam int NODES   = 256;

  // lines of a slice that held transactions can cover at once
  localparam int HELD_LINES = (ENTRIES < LINES) ? ENTRIES : LINES;

  // a line goes back to its pool some cycles after its read-out and memory beats, so a NACK for
  // exhausted lines is accepted until this many cycles after the bench saw both
  localparam int LINE_RETURN = 16;

  localparam int S_QUEUED   = 1;
  localparam int S_SENT     = 2;
  localparam int S_PARKED   = 3;
  localparam int S_ACCEPTED = 4;
  localparam int S_DONE     = 5;
  localparam int S_NACKED   = 6;
  localparam int S_ABORTED  = 7;

  localparam logic [1:0] KIND_ACCEPT = 2'd0;
  localparam logic [1:0] KIND_PARK   = 2'd1;
  localparam logic [1:0] KIND_NACK   = 2'd2;

  localparam int CAUSE_TRACKER   = 1;
  localparam int CAUSE_NODES     = 2;
  localparam int CAUSE_WQ        = 3;
  localparam int CAUSE_LINES     = 4;
  localparam int CAUSE_MALFORMED = 5;
  localparam int CAUSE_CONFLICT  = 6;

  localparam int BAD_AGENT       = 1;
  localparam int BAD_PARITY_LOW  = 2;
  localparam int BAD_PARITY_HIGH = 3;
  localparam int BAD_RESERVED    = 4;
  localparam int BAD_OPCODE      = 5;
  localparam int BAD_FLIP        = 6;

  localparam int OP_READ_SHARED = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_CLEAN_UNIQUE = 2;

  localparam logic [11:0] CSR_ID      = 12'h000;
  localparam logic [11:0] CSR_CTRL    = 12'h004;
  localparam logic [11:0] CSR_TRK_OCC = 12'h008;
  localparam logic [11:0] CSR_WQ01    = 12'h00C;
  localparam logic [11:0] CSR_WQ23    = 12'h010;
  localparam logic [11:0] CSR_STICKY  = 12'h014;
  localparam logic [11:0] CSR_NACKS   = 12'h018;
  localparam logic [11:0] CSR_DROPS   = 12'h01C;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  logic         mesh_req_valid = 1'b0;
  wire          mesh_req_ready;
  logic [111:0] mesh_req_data = '0;
  logic         mesh_snp_valid = 1'b0;
  wire          mesh_snp_ready;
  logic [10:0]  mesh_snp_hdr = '0;
  logic [255:0] mesh_snp_data = '0;
  wire          mesh_rsp_valid;
  logic         mesh_rsp_ready = 1'b0;
  wire  [40:0]  mesh_rsp_hdr;
  wire          mesh_dat_valid;
  logic         mesh_dat_ready = 1'b0;
  wire  [38:0]  mesh_dat_hdr;
  wire  [255:0] mesh_dat_data;
  wire          mem_req_valid;
  logic         mem_req_ready = 1'b0;
  wire  [45:0]  mem_req_addr;
  wire  [7:0]   mem_req_tag;
  wire  [15:0]  mem_req_attr;
  logic         mem_dat_valid = 1'b0;
  logic [7:0]   mem_dat_tag = '0;
  logic         mem_dat_beat = 1'b0;
  logic [255:0] mem_dat_data = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  ha_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_phase      (csr_phase),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_data  (mesh_req_data),
    .mesh_snp_valid (mesh_snp_valid),
    .mesh_snp_ready (mesh_snp_ready),
    .mesh_snp_hdr   (mesh_snp_hdr),
    .mesh_snp_data  (mesh_snp_data),
    .mesh_rsp_valid (mesh_rsp_valid),
    .mesh_rsp_ready (mesh_rsp_ready),
    .mesh_rsp_hdr   (mesh_rsp_hdr),
    .mesh_dat_valid (mesh_dat_valid),
    .mesh_dat_ready (mesh_dat_ready),
    .mesh_dat_hdr   (mesh_dat_hdr),
    .mesh_dat_data  (mesh_dat_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_addr   (mem_req_addr),
    .mem_req_tag    (mem_req_tag),
    .mem_req_attr   (mem_req_attr),
    .mem_dat_valid  (mem_dat_valid),
    .mem_dat_tag    (mem_dat_tag),
    .mem_dat_beat   (mem_dat_beat),
    .mem_dat_data   (mem_dat_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // run options
  real         period_ns = 1.111;
  string       test = "workload";
  int unsigned seed = 1;
  bit          log_on = 1'b0;
  int          scan_en_pulse = 0;

  int unsigned random_state = 32'h1234_5678;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  // transactions
  typedef struct {
    logic [111:0] word;
    logic [45:0]  addr;
    logic [1:0]   slice;
    logic [3:0]   opcode;
    logic [10:0]  requester;
    logic [15:0]  txn_id;
    logic [15:0]  attr;
    int           ack_count;
    bit           bad;
    bit           data_op;
    int           state;
    int           send_at;
    int           acc_edge;
    int           hdr_edge;
    int           park_edge;
    int           final_edge;
    int           rsp_first_valid;
    logic [5:0]   entry;
    bit           hold;
    int           fwd_at;
    int           acks_queued;
    int           acks_done;
    bit           fwd_seen;
    bit           fwd_done;
    logic [255:0] fwd_beat0;
    logic [255:0] fwd_beat1;
    int           last_ack_edge;
    int           read;
    bit           beat0_out;
    int           dat_first_valid;
    bit           measure;
    bit           early;
    bit           early_done;
  } txn_t;

  typedef struct {
    logic [45:0]  addr;
    logic [7:0]   tag;
    logic [15:0]  attr;
    int           txn;
    int           issue_edge;
    logic [255:0] beat0;
    logic [255:0] beat1;
    int           due0;
    int           due1;
    bit           queued0;
    bit           queued1;
    int           delivered0;
    int           delivered1;
    bit           stale;
    bit           hold;
  } read_t;

  typedef struct {
    int           txn;
    logic [10:0]  hdr;
    logic [255:0] data;
    int           not_before;
  } snp_t;

  typedef struct {
    logic [7:0]   tag;
    bit           beat;
    logic [255:0] data;
    int           read;
    bit           dropped;
  } beat_t;

  txn_t  txn [MAX_REQUESTS];
  read_t mem_reads [MAX_READS];
  int    txn_count = 0;
  int    read_count = 0;
  int    live [$];
  int    send_queue [$];
  snp_t  snp_queue [$];
  int    beat_queue [$];
  beat_t extra_beats [$];
  int    unassigned_reads [$];
  int    tag_read [128];
  int    key_txn [int];
  logic [5:0] line_entry [logic [45:0]];

  // configuration as the bench has written it
  bit       cfg_park_en = 1'b1;
  bit [2:0] cfg_agent = 3'd0;

  // traffic knobs
  int  req_gap_pct = 0;
  int  snp_gap_pct = 0;
  int  rsp_stall_pct = 0;
  int  rsp_pulse = 0;
  int  dat_stall_pct = 0;
  int  mrq_stall_pct = 0;
  int  mem_latency_min = 2;
  int  mem_latency_max = 6;
  bit  mem_in_order = 1'b1;
  int  ack_delay_max = 0;
  int  fwd_pct = 0;
  bit [3:0] mem_hold_slices = 4'd0;
  bit  mem_paused = 1'b0;
  bit  workload_on = 1'b0;
  int  workload_slice = -1;
  bit  workload_forward = 1'b0;

  // reset tracking
  int  rst_fall_edge = -1000;
  int  rst_rise_edge = -1000;
  int  reset_end_edge = -1000;
  bit  in_reset = 1'b1;
  int  epoch_current = -1;
  int  epoch_before = -1;
  int  drops_expected = 0;
  int  old_snoops = 0;
  int  nacks_seen = 0;
  int  first_req_after_reset = -1;
  int  first_ar_after_reset = -1;

  // figures
  int  window_start = -1;
  int  window_end = -1;
  int  window_reqs = 0;
  int  window_hdrs = 0;
  int  window_lines = 0;
  int  decision_max = -1;
  int  ack_to_data_max = -1;
  int  last_progress = 0;
  int  wq_busy_seen = 0;
  int  cause_seen [8];
  int  stalls_req = 0;
  int  stalls_snp = 0;
  int  stalls_rsp = 0;
  int  stalls_dat = 0;
  int  stalls_mrq = 0;
  int  kind_seen [4];

  // with mem_req_ready high and no parked requests, a request this many edges past its transfer
  // has its header waiting at the response merge
  localparam int WAIT_AGE = 16;
  bit       order_check = 1'b0;
  bit       order_known = 1'b0;
  bit [3:0] order_allowed = '0;
  int       order_strict = 0;

  function automatic logic [1:0] slice_of(logic [45:0] addr);
    logic even;
    logic odd;
    even = 1'b0;
    odd = 1'b0;
    for (int bit_index = 0; bit_index < 46; bit_index += 2) begin
      even ^= addr[bit_index];
      odd ^= addr[bit_index + 1];
    end
    return {odd, even};
  endfunction

  function automatic logic [45:0] addr_for_slice(int slice);
    logic [45:0] addr;
    logic [1:0]  have;
    addr = {random_word(), random_word()};
    have = slice_of(addr);
    addr[0] = addr[0] ^ have[0] ^ slice[0];
    addr[1] = addr[1] ^ have[1] ^ slice[1];
    return addr;
  endfunction

  function automatic logic [111:0] make_word(int opcode, logic [10:0] requester, logic [15:0] txn_id, int ack_count,
                                             logic [3:0] qos, logic [15:0] attr, logic [45:0] addr, logic [2:0] agent);
    logic [111:0] word;
    word = '0;
    word[3:0] = opcode[3:0];
    word[14:4] = requester;
    word[30:15] = txn_id;
    word[35:31] = ack_count[4:0];
    word[39:36] = qos;
    word[55:40] = attr;
    word[101:56] = addr;
    word[104:102] = agent;
    word[105] = ^word[55:0];
    word[106] = ^word[104:56];
    return word;
  endfunction

  function automatic int key_of(logic [10:0] requester, logic [15:0] txn_id);
    return {5'd0, requester, txn_id};
  endfunction

  function automatic int new_req(int opcode, logic [45:0] addr, int ack_count, int fwd_at, bit hold, int bad_kind, int send_at);
    int id;
    logic [2:0] agent;
    id = txn_count;
    if (id >= MAX_REQUESTS) begin
      fail("transaction table full");
      return 0;
    end
    txn_count++;
    txn[id] = '{default: 0};
    txn[id].requester = 11'(random_word());
    txn[id].txn_id = 16'(id);
    txn[id].attr = 16'(random_word());
    txn[id].addr = addr;
    txn[id].slice = slice_of(addr);
    txn[id].ack_count = ack_count;
    txn[id].opcode = 4'(opcode);
    txn[id].data_op = (opcode == OP_READ_SHARED) || (opcode == OP_READ_UNIQUE);
    txn[id].fwd_at = fwd_at;
    txn[id].hold = hold;
    txn[id].read = -1;
    txn[id].acc_edge = -1;
    txn[id].hdr_edge = -1;
    txn[id].park_edge = -1;
    txn[id].final_edge = -1;
    txn[id].rsp_first_valid = -1;
    txn[id].last_ack_edge = -1;
    txn[id].dat_first_valid = -1;
    txn[id].send_at = send_at;
    agent = (bad_kind == BAD_AGENT) ? cfg_agent + 3'd1 + 3'(random_word() % 7) : cfg_agent;
    txn[id].word = make_word(opcode, txn[id].requester, txn[id].txn_id, ack_count, 4'(random_word()), txn[id].attr, addr, agent);
    case (bad_kind)
      BAD_PARITY_LOW: txn[id].word[105] = ~txn[id].word[105];
      BAD_PARITY_HIGH: txn[id].word[106] = ~txn[id].word[106];
      BAD_RESERVED: txn[id].word[107 + random_word() % 5] = 1'b1;
      BAD_OPCODE: begin
        txn[id].word[3:0] = 4'(3 + random_word() % 13);
        txn[id].word[105] = ^txn[id].word[55:0];
      end
      BAD_FLIP: begin
        int flip;
        flip = int'(random_word() % 78);
        flip = (flip < 4) ? flip : flip + 27;
        txn[id].word[flip] ^= 1'b1;
      end
      default: ;
    endcase
    txn[id].bad = (bad_kind != 0);
    if (bad_kind == BAD_FLIP) begin
      txn[id].requester = txn[id].word[14:4];
      txn[id].txn_id = txn[id].word[30:15];
      txn[id].opcode = txn[id].word[3:0];
      txn[id].addr = txn[id].word[101:56];
      txn[id].slice = slice_of(txn[id].addr);
      txn[id].data_op = 1'b0;
    end
    if (bad_kind == BAD_OPCODE) begin
      txn[id].opcode = txn[id].word[3:0];
      txn[id].data_op = 1'b0;
    end
    txn[id].state = S_QUEUED;
    key_txn[key_of(txn[id].requester, txn[id].txn_id)] = id;
    send_queue.push_back(id);
    live.push_back(id);
    return id;
  endfunction

  function automatic bit is_final(int id);
    return txn[id].state == S_DONE || txn[id].state == S_NACKED || txn[id].state == S_ABORTED;
  endfunction

  function automatic bit mem_in(int id);
    int read;
    read = txn[id].read;
    return read >= 0 && mem_reads[read].delivered0 >= 0 && mem_reads[read].delivered1 >= 0;
  endfunction

  function automatic bit complete_now(int id);
    if (txn[id].acks_done != txn[id].ack_count) begin
      return 1'b0;
    end
    if (!txn[id].data_op) begin
      return 1'b1;
    end
    return txn[id].fwd_seen ? txn[id].fwd_done : mem_in(id);
  endfunction

  function automatic int line_free_edge(int id);
    int read;
    int edge_value;
    read = txn[id].read;
    if (!txn[id].data_op) begin
      return txn[id].final_edge;
    end
    if (read < 0 || mem_reads[read].delivered0 < 0 || mem_reads[read].delivered1 < 0) begin
      return 1 << 30;
    end
    edge_value = txn[id].final_edge;
    if (mem_reads[read].delivered0 > edge_value) edge_value = mem_reads[read].delivered0;
    if (mem_reads[read].delivered1 > edge_value) edge_value = mem_reads[read].delivered1;
    return edge_value;
  endfunction

  // decision oracle
  function automatic void allowed_decisions(int id, output bit [7:0] nack_ok, output bit accept_ok, output bit park_ok);
    int  slice;
    int  entries_low;
    int  entries_high;
    int  lines_low;
    int  lines_high;
    int  nodes_low;
    int  nodes_high;
    bit  busy;
    bit  free;
    bit  wake;
    int  edge_value;
    bit  owner_busy [logic [45:0]];
    nack_ok = '0;
    accept_ok = 1'b0;
    park_ok = 1'b0;
    if (txn[id].bad) begin
      nack_ok[CAUSE_MALFORMED] = 1'b1;
      return;
    end
    slice = txn[id].slice;
    edge_value = txn[id].acc_edge;
    entries_low = 0;
    entries_high = 0;
    lines_low = 0;
    lines_high = 0;
    nodes_low = 0;
    nodes_high = 0;
    busy = 1'b0;
    free = 1'b1;
    foreach (live[index]) begin
      int other;
      other = live[index];
      if (txn[other].state == S_ACCEPTED && !complete_now(other)) owner_busy[txn[other].addr] = 1'b1;
    end
    foreach (live[index]) begin
      int other;
      other = live[index];
      if (other == id || txn[other].slice != slice || txn[other].state == S_ABORTED || txn[other].state == S_QUEUED) continue;
      if (txn[other].state == S_SENT && txn[other].acc_edge >= edge_value) continue;
      if (txn[other].bad || txn[other].state == S_NACKED) continue;
      if (txn[other].state == S_DONE && line_free_edge(other) < edge_value - LINE_RETURN) continue;
      if (txn[other].addr == txn[id].addr) begin
        if (txn[other].state == S_ACCEPTED && txn[other].hdr_edge <= edge_value && !complete_now(other)) busy = 1'b1;
        if (txn[other].state == S_PARKED && txn[other].park_edge <= edge_value) busy = 1'b1;
        if (txn[other].state != S_DONE || txn[other].final_edge >= edge_value) free = 1'b0;
      end
      if (txn[other].state == S_ACCEPTED && txn[other].hdr_edge <= edge_value && !complete_now(other)) begin
        entries_low++;
        nodes_low++;
      end
      if (txn[other].state == S_PARKED && txn[other].park_edge <= edge_value && owner_busy.exists(txn[other].addr)) begin
        nodes_low++;
      end
      if (txn[other].data_op && (txn[other].state == S_ACCEPTED || txn[other].state == S_DONE) && txn[other].hdr_edge <= edge_value
          && !mem_in(other)) begin
        lines_low++;
      end
      if (txn[other].state != S_DONE || txn[other].final_edge >= edge_value) begin
        entries_high++;
      end
      if (txn[other].data_op) begin
        lines_high++;
      end
      nodes_high += 2;
    end
    wake = wake_seen[slice] >= edge_value;
    if (!free) begin
      if (!cfg_park_en) begin
        nack_ok[CAUSE_CONFLICT] = 1'b1;
      end else begin
        if (nodes_high >= NODES) nack_ok[CAUSE_NODES] = 1'b1;
        if (wake) nack_ok[CAUSE_WQ] = 1'b1;
        if (nodes_low < NODES) park_ok = 1'b1;
      end
    end
    if (!busy) begin
      if (entries_high >= ENTRIES) nack_ok[CAUSE_TRACKER] = 1'b1;
      if (entries_low < ENTRIES) begin
        if (txn[id].data_op && lines_high >= LINES) nack_ok[CAUSE_LINES] = 1'b1;
        if (!(txn[id].data_op && lines_low >= LINES)) begin
          if (nodes_high >= NODES) nack_ok[CAUSE_NODES] = 1'b1;
          if (nodes_low < NODES) accept_ok = 1'b1;
        end
      end
    end
  endfunction

  function automatic void schedule_acks(int id);
    int when;
    when = cycle + 1;
    for (int ack = txn[id].acks_queued; ack < txn[id].ack_count; ack++) begin
      snp_t message;
      when += (ack_delay_max > 0) ? random_range(0, ack_delay_max) : 0;
      message.txn = id;
      message.not_before = when;
      if (ack == txn[id].fwd_at) begin
        txn[id].fwd_beat0 = random_data();
        txn[id].fwd_beat1 = random_data();
        message.hdr = {1'b0, 1'b1, epoch_current[0], txn[id].slice, txn[id].entry};
        message.data = txn[id].fwd_beat0;
        snp_queue.push_back(message);
        message.hdr = {1'b1, 1'b1, epoch_current[0], txn[id].slice, txn[id].entry};
        message.data = txn[id].fwd_beat1;
        snp_queue.push_back(message);
      end else begin
        message.hdr = {1'b0, 1'b0, epoch_current[0], txn[id].slice, txn[id].entry};
        message.data = random_data();
        snp_queue.push_back(message);
      end
    end
    txn[id].acks_queued = txn[id].ack_count;
  endfunction

  function automatic void release_acks(int id);
    txn[id].hold = 1'b0;
    if (txn[id].state == S_ACCEPTED) begin
      schedule_acks(id);
    end
  endfunction

  function automatic void stray_ack(logic [7:0] tid, bit forward, int not_before);
    snp_t message;
    message.txn = -1;
    message.not_before = not_before;
    message.data = random_data();
    message.hdr = {1'b0, forward, epoch_current[0], tid};
    snp_queue.push_back(message);
    if (forward) begin
      message.hdr = {1'b1, 1'b1, epoch_current[0], tid};
      snp_queue.push_back(message);
    end
  endfunction

  // an ack or forward of a transaction accepted before the last reset, still in the mesh
  function automatic void stale_ack(logic [7:0] tid, bit forward);
    snp_t message;
    message.txn = -1;
    message.not_before = cycle + 1;
    message.data = random_data();
    message.hdr = {1'b0, forward, epoch_before[0], tid};
    snp_queue.push_back(message);
    if (forward) begin
      message.hdr = {1'b1, 1'b1, epoch_before[0], tid};
      snp_queue.push_back(message);
    end
  endfunction

  // the epoch of tracker ids and memory tags is learned from the first of them after each reset
  function automatic void see_epoch(bit value, string where);
    if (epoch_current < 0) begin
      check(epoch_before < 0 || value != epoch_before[0], $sformatf("%s epoch %0d did not change at reset", where, value));
      epoch_current = value;
    end else begin
      check(value == epoch_current[0], $sformatf("%s epoch %0d, current %0d", where, value, epoch_current));
    end
  endfunction

  function automatic bit old_epoch(bit value);
    return epoch_current >= 0 ? value != epoch_current[0] : epoch_before >= 0 && value == epoch_before[0];
  endfunction

  function automatic void assign_read(int id, int read);
    txn[id].read = read;
    mem_reads[read].txn = id;
    check(mem_reads[read].attr == txn[id].attr, $sformatf("memory read attr %h, request %0d has %h", mem_reads[read].attr, id, txn[id].attr));
  endfunction

  // mesh_rsp decisions
  function automatic void on_header(logic [40:0] hdr);
    logic [1:0]  kind;
    logic [2:0]  cause;
    logic [7:0]  tid;
    int          id;
    bit [7:0]    nack_ok;
    bit          accept_ok;
    bit          park_ok;
    kind = hdr[1:0];
    cause = hdr[4:2];
    tid = hdr[12:5];
    if (!key_txn.exists(key_of(hdr[24:14], hdr[40:25]))) begin
      fail($sformatf("header %h names no request", hdr));
      return;
    end
    id = key_txn[key_of(hdr[24:14], hdr[40:25])];
    see_epoch(hdr[13], $sformatf("request %0d header", id));
    kind_seen[kind]++;
    check(kind != 2'd3, $sformatf("reserved header kind, request %0d", id));
    check(tid[7:6] == txn[id].slice, $sformatf("request %0d header slice %0d, address hashes to %0d", id, tid[7:6], txn[id].slice));
    check(kind == KIND_NACK || cause == 3'd0, $sformatf("request %0d cause %0d on a non-NACK header", id, cause));
    if (txn[id].state == S_SENT) begin
      if (txn[id].rsp_first_valid >= 0 && txn[id].measure) begin
        if (txn[id].rsp_first_valid - txn[id].acc_edge > decision_max) decision_max = txn[id].rsp_first_valid - txn[id].acc_edge;
      end
      allowed_decisions(id, nack_ok, accept_ok, park_ok);
      check(!txn[id].early || kind != KIND_NACK, $sformatf("request %0d had its data out, then a NACK", id));
      if (kind == KIND_NACK) begin
        cause_seen[cause]++;
        nacks_seen++;
        check(nack_ok[cause], $sformatf("request %0d NACK cause %0d not allowed (allowed causes %b accept %0d park %0d)",
                                        id, cause, nack_ok, accept_ok, park_ok));
        check(tid == {txn[id].slice, 6'd0}, $sformatf("request %0d NACK tid %h", id, tid));
        txn[id].state = S_NACKED;
        txn[id].final_edge = cycle;
        if (cause == CAUSE_WQ) wq_busy_seen++;
      end else if (kind == KIND_PARK) begin
        check(park_ok, $sformatf("request %0d PARK not allowed (allowed causes %b accept %0d)", id, nack_ok, accept_ok));
        check(line_entry.exists(txn[id].addr) && line_entry[txn[id].addr] == tid[5:0],
              $sformatf("request %0d parked on entry %0d, line owner is another entry", id, tid[5:0]));
        check(!txn[id].early || txn[id].entry == tid[5:0], $sformatf("request %0d data tid entry %0d, parked on %0d", id, txn[id].entry, tid[5:0]));
        txn[id].state = S_PARKED;
        txn[id].park_edge = cycle;
        txn[id].entry = tid[5:0];
      end else if (kind == KIND_ACCEPT) begin
        check(accept_ok, $sformatf("request %0d ACCEPT not allowed (allowed causes %b park %0d)", id, nack_ok, park_ok));
        accept(id, tid[5:0], 1'b0);
      end
    end else if (txn[id].state == S_PARKED) begin
      check(kind == KIND_ACCEPT && tid[5:0] == txn[id].entry,
            $sformatf("parked request %0d got kind %0d tid %h, expected ACCEPT on entry %0d", id, kind, tid, txn[id].entry));
      foreach (live[index]) begin
        int other;
        other = live[index];
        if (other != id && txn[other].addr == txn[id].addr && txn[other].state == S_PARKED && txn[other].park_edge < txn[id].park_edge) begin
          fail($sformatf("request %0d woken ahead of request %0d parked earlier on its line", id, other));
        end
      end
      accept(id, tid[5:0], 1'b1);
    end else begin
      fail($sformatf("request %0d got a header in state %0d", id, txn[id].state));
    end
  endfunction

  function automatic void accept(int id, logic [5:0] entry, bit woken);
    foreach (live[index]) begin
      int other;
      other = live[index];
      if (other == id || txn[other].state != S_ACCEPTED || txn[other].slice != txn[id].slice) continue;
      if (txn[other].addr == txn[id].addr && !complete_now(other)) begin
        fail($sformatf("request %0d accepted while request %0d holds its line", id, other));
      end
      if (txn[other].entry == entry && !complete_now(other)) begin
        fail($sformatf("request %0d accepted on entry %0d held by request %0d", id, entry, other));
      end
    end
    checks++;
    if (txn[id].early) begin
      check(txn[id].entry == entry, $sformatf("request %0d data tid entry %0d, accepted on entry %0d", id, txn[id].entry, entry));
      foreach (live[index]) begin
        int other;
        other = live[index];
        if (other != id && txn[other].addr == txn[id].addr && txn[other].state == S_ACCEPTED) begin
          fail($sformatf("request %0d data ahead of request %0d accepted earlier on its line", id, other));
        end
      end
    end
    txn[id].state = S_ACCEPTED;
    txn[id].entry = entry;
    txn[id].hdr_edge = cycle;
    line_entry[txn[id].addr] = entry;
    if (txn[id].data_op && txn[id].read < 0) begin
      foreach (unassigned_reads[index]) begin
        if (mem_reads[unassigned_reads[index]].addr == txn[id].addr) begin
          assign_read(id, unassigned_reads[index]);
          unassigned_reads.delete(index);
          break;
        end
      end
    end
    if (txn[id].early_done) begin
      txn[id].state = S_DONE;
    end else if (!txn[id].hold) begin
      schedule_acks(id);
    end
  endfunction

  // after a header of slice n the next comes from the first of n+1, n+2, n+3 and n with one waiting
  function automatic void round_robin(logic [1:0] slice);
    bit [3:0] possible;
    bit [3:0] certain;
    if (!order_check) begin
      order_known = 1'b0;
      return;
    end
    if (order_known) begin
      check(order_allowed[slice], $sformatf("header of slice %0d out of round-robin order (slices allowed %b)", slice, order_allowed));
      if ($countones(order_allowed) == 1) order_strict++;
    end
    possible = '0;
    certain = '0;
    foreach (live[index]) begin
      int id;
      id = live[index];
      if (txn[id].state == S_SENT && txn[id].acc_edge < cycle) begin
        possible[txn[id].slice] = 1'b1;
        if (txn[id].acc_edge <= cycle - WAIT_AGE) certain[txn[id].slice] = 1'b1;
      end
      if (txn[id].state == S_PARKED) possible[txn[id].slice] = 1'b1;
    end
    order_known = 1'b0;
    order_allowed = '0;
    for (int offset = 1; offset <= 4; offset++) begin
      logic [1:0] next;
      next = slice + 2'(offset);
      order_allowed[next] = possible[next];
      if (certain[next]) begin
        order_known = 1'b1;
        break;
      end
    end
  endfunction

  // mesh_dat data responses
  bit         line_open = 1'b0;
  int         line_txn = -1;

  function automatic void on_data(logic [38:0] hdr, logic [255:0] data);
    int         id;
    logic [7:0] tid;
    bit         beat;
    bit         nodata;
    logic [255:0] expected;
    tid = hdr[7:0];
    beat = hdr[37];
    nodata = hdr[38];
    if (!key_txn.exists(key_of(hdr[19:9], hdr[35:20]))) begin
      fail($sformatf("data header %h names no request", hdr));
      return;
    end
    id = key_txn[key_of(hdr[19:9], hdr[35:20])];
    see_epoch(hdr[8], $sformatf("request %0d data header", id));
    if (line_open) begin
      check(id == line_txn && beat == 1'b1 && !nodata, $sformatf("data beat of request %0d between the beats of request %0d", id, line_txn));
    end else begin
      check(beat == 1'b0, $sformatf("request %0d data starts with beat 1", id));
    end
    if ((txn[id].state == S_SENT || txn[id].state == S_PARKED) && txn[id].ack_count == 0 && !txn[id].early_done) begin
      if (!txn[id].early) begin
        txn[id].early = 1'b1;
        txn[id].entry = tid[5:0];
        if (txn[id].data_op && txn[id].read < 0) begin
          foreach (unassigned_reads[index]) begin
            if (mem_reads[unassigned_reads[index]].addr == txn[id].addr) begin
              assign_read(id, unassigned_reads[index]);
              unassigned_reads.delete(index);
              break;
            end
          end
        end
      end
    end else if (txn[id].state != S_ACCEPTED) begin
      fail($sformatf("data for request %0d in state %0d", id, txn[id].state));
      return;
    end
    check(tid == {txn[id].slice, txn[id].entry}, $sformatf("request %0d data tid %h, accepted as %h", id, tid, {txn[id].slice, txn[id].entry}));
    check(nodata == !txn[id].data_op, $sformatf("request %0d nodata %0d for opcode %0d", id, nodata, txn[id].opcode));
    if (!beat) begin
      check(complete_now(id), $sformatf("request %0d data before its acks (%0d of %0d) or its data source", id, txn[id].acks_done, txn[id].ack_count));
      foreach (live[index]) begin
        int other;
        other = live[index];
        if (other != id && txn[other].addr == txn[id].addr && txn[other].state == S_ACCEPTED && txn[other].hdr_edge < txn[id].hdr_edge) begin
          fail($sformatf("request %0d data ahead of request %0d accepted earlier on its line", id, other));
        end
      end
      if (txn[id].dat_first_valid >= 0 && txn[id].measure && txn[id].last_ack_edge >= 0) begin
        if (txn[id].dat_first_valid - txn[id].last_ack_edge > ack_to_data_max) ack_to_data_max = txn[id].dat_first_valid - txn[id].last_ack_edge;
      end
    end
    if (nodata) begin
      check(data == '0, $sformatf("request %0d nodata response carries data", id));
    end else begin
      check(hdr[36] == txn[id].fwd_seen, $sformatf("request %0d source bit %0d, forward %0d", id, hdr[36], txn[id].fwd_seen));
      if (txn[id].fwd_seen) begin
        expected = beat ? txn[id].fwd_beat1 : txn[id].fwd_beat0;
      end else if (txn[id].read >= 0) begin
        expected = beat ? mem_reads[txn[id].read].beat1 : mem_reads[txn[id].read].beat0;
      end else begin
        expected = 'x;
        fail($sformatf("request %0d data with no memory read", id));
      end
      check(data == expected, $sformatf("request %0d beat %0d data %h, expected %h", id, beat, data[63:0], expected[63:0]));
    end
    if (nodata || beat) begin
      line_open = 1'b0;
      // the ACCEPT header can arrive between the two beats of an early line
      if (txn[id].early && txn[id].state != S_ACCEPTED) begin
        txn[id].early_done = 1'b1;
      end else begin
        txn[id].state = S_DONE;
      end
      txn[id].final_edge = cycle;
      if (window_start >= 0 && cycle > window_start && cycle <= window_end && !nodata) window_lines++;
    end else begin
      line_open = 1'b1;
      line_txn = id;
    end
  endfunction

  // memory requests
  function automatic void on_mem_req(logic [45:0] addr, logic [7:0] tag, logic [15:0] attr);
    int read;
    int candidates;
    int waiting;
    read = read_count;
    if (read >= MAX_READS) begin
      fail("memory read table full");
      return;
    end
    read_count++;
    mem_reads[read] = '{default: 0};
    mem_reads[read].addr = addr;
    mem_reads[read].tag = tag;
    mem_reads[read].attr = attr;
    mem_reads[read].txn = -1;
    mem_reads[read].issue_edge = cycle;
    mem_reads[read].beat0 = random_data();
    mem_reads[read].beat1 = random_data();
    mem_reads[read].delivered0 = -1;
    mem_reads[read].delivered1 = -1;
    mem_reads[read].due0 = cycle + random_range(mem_latency_min, mem_latency_max);
    mem_reads[read].due1 = mem_in_order ? mem_reads[read].due0 + 1 : cycle + random_range(mem_latency_min, mem_latency_max);
    mem_reads[read].hold = mem_hold_slices[slice_of(addr)];
    check(tag[6:5] == slice_of(addr), $sformatf("memory tag %h for an address of slice %0d", tag, slice_of(addr)));
    see_epoch(tag[7], "memory tag");
    if (tag_read[tag[6:0]] >= 0) begin
      fail($sformatf("memory read on line %h before both beats of its last read came back", tag[6:0]));
    end
    tag_read[tag[6:0]] = read;
    beat_queue.push_back(read * 2);
    beat_queue.push_back(read * 2 + 1);
    candidates = 0;
    foreach (live[index]) begin
      int other;
      other = live[index];
      if (txn[other].addr != addr || !txn[other].data_op || txn[other].bad) continue;
      if ((txn[other].state == S_ACCEPTED || txn[other].state == S_DONE) && txn[other].read < 0) begin
        assign_read(other, read);
        return;
      end
      if (txn[other].state == S_SENT || txn[other].state == S_PARKED) candidates++;
    end
    waiting = 0;
    foreach (unassigned_reads[index]) begin
      if (mem_reads[unassigned_reads[index]].addr == addr) waiting++;
    end
    check(waiting < candidates, $sformatf("memory read of %h with no request left to serve", addr));
    unassigned_reads.push_back(read);
  endfunction

  function automatic void on_snoop_transfer(snp_t message);
    int id;
    id = message.txn;
    if (id < 0) return;
    if (message.hdr[9] == 1'b0) begin
      txn[id].acks_done++;
    end else if (message.hdr[10] == 1'b1) begin
      txn[id].acks_done++;
      txn[id].fwd_seen = 1'b1;
      txn[id].fwd_done = 1'b1;
    end
    if (txn[id].acks_done == txn[id].ack_count && !(message.hdr[9] && !message.hdr[10])) begin
      txn[id].last_ack_edge = cycle;
    end
  endfunction

  function automatic void on_mem_beat(int read, bit beat, bit counted);
    if (read < 0) return;
    if (beat) mem_reads[read].delivered1 = cycle;
    else mem_reads[read].delivered0 = cycle;
    if (mem_reads[read].delivered0 >= 0 && mem_reads[read].delivered1 >= 0 && !mem_reads[read].stale && tag_read[mem_reads[read].tag[6:0]] == read) begin
      tag_read[mem_reads[read].tag[6:0]] = -1;
    end
  endfunction

  // reset handling
  function automatic void abort_all();
    foreach (live[index]) begin
      int id;
      id = live[index];
      if (!is_final(id)) begin
        txn[id].state = S_ABORTED;
        txn[id].final_edge = cycle;
      end
    end
    for (int read = 0; read < read_count; read++) begin
      if (mem_reads[read].delivered0 < 0 || mem_reads[read].delivered1 < 0) begin
        mem_reads[read].stale = 1'b1;
      end
    end
    for (int line = 0; line < 128; line++) tag_read[line] = -1;
    send_queue.delete();
    snp_queue.delete();
    unassigned_reads.delete();
    line_entry.delete();
    line_open = 1'b0;
    order_known = 1'b0;
    if (epoch_current >= 0) epoch_before = epoch_current;
    else if (epoch_before >= 0) epoch_before = 1 - epoch_before;
    epoch_current = -1;
    drops_expected = 0;
    nacks_seen = 0;
  endfunction

  // handshake stability of the agent's outputs
  bit   dat_wait_prev = 1'b0;
  bit   rsp_wait_prev = 1'b0;
  int   req_current = -1;
  snp_t snp_current;
  bit   snp_have = 1'b0;
  int   mem_beat_read = -1;
  bit   mem_beat_counted = 1'b0;
  bit   clear_drivers = 1'b0;
  int   wake_seen [4];
  bit           rsp_wait = 1'b0;
  logic [40:0]  rsp_last;
  bit           dat_wait = 1'b0;
  logic [294:0] dat_last;
  bit           mrq_wait = 1'b0;
  logic [69:0]  mrq_last;
  bit           b_wait = 1'b0;
  logic [1:0]   b_last;
  bit           r_wait = 1'b0;
  logic [33:0]  r_last;
  logic [8:0]   axi_out_last;

  // axi master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          aw_delay;
    int          w_delay;
    int          resp_delay;
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic [1:0]  expect_resp;
  } axi_t;

  axi_t        axi_queue [$];
  axi_t        axi_cur;
  bit          axi_busy = 1'b0;
  int          axi_step = 0;
  bit          axi_aw_done = 1'b0;
  bit          axi_w_done = 1'b0;
  bit          axi_ar_done = 1'b0;
  int          axi_done = 0;
  logic [31:0] axi_last_rdata;
  int          axi_stall_pct = 0;
  int          axi_ar_edge = 0;
  int          axi_w_edge = 0;

  function automatic void axi_edge();
    if (axi_bvalid && axi_bready) begin
      check(axi_busy && axi_cur.write && axi_aw_done && axi_w_done, "write response without a complete write");
      check(axi_bresp == axi_cur.expect_resp, $sformatf("write of %h bresp %0d, expected %0d", axi_cur.addr, axi_bresp, axi_cur.expect_resp));
      if (log_on) $display("LOG %0d AXW %h %h %h %h %0d", cycle, axi_cur.addr, axi_cur.data, axi_cur.strb, axi_bresp, axi_w_edge);
      axi_busy = 1'b0;
      axi_done++;
      last_progress = cycle;
    end
    if (axi_rvalid && axi_rready) begin
      check(axi_busy && !axi_cur.write && axi_ar_done, "read response without a read");
      check(axi_rresp == axi_cur.expect_resp, $sformatf("read of %h rresp %0d, expected %0d", axi_cur.addr, axi_rresp, axi_cur.expect_resp));
      if (axi_cur.check_data) begin
        check((axi_rdata & axi_cur.mask) == (axi_cur.expect_data & axi_cur.mask),
              $sformatf("read of %h gave %h, expected %h under mask %h", axi_cur.addr, axi_rdata, axi_cur.expect_data, axi_cur.mask));
      end
      if (log_on) $display("LOG %0d AXR %h %h %h %0d", cycle, axi_cur.addr, axi_rdata, axi_rresp, axi_ar_edge);
      axi_last_rdata = axi_rdata;
      axi_busy = 1'b0;
      axi_done++;
      last_progress = cycle;
    end
    if (axi_awvalid && axi_awready) begin
      axi_aw_done = 1'b1;
      axi_awvalid <= 1'b0;
    end
    if (axi_wvalid && axi_wready) begin
      axi_w_done = 1'b1;
      axi_w_edge = cycle;
      axi_wvalid <= 1'b0;
    end
    if (axi_arvalid && axi_arready) begin
      axi_ar_done = 1'b1;
      axi_ar_edge = cycle;
      axi_arvalid <= 1'b0;
      if (first_ar_after_reset < 0) first_ar_after_reset = cycle;
    end
    if (!axi_busy && axi_queue.size() > 0) begin
      axi_cur = axi_queue.pop_front();
      axi_busy = 1'b1;
      axi_step = 0;
      axi_aw_done = 1'b0;
      axi_w_done = 1'b0;
      axi_ar_done = 1'b0;
    end
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    if (axi_busy) begin
      if (axi_cur.write) begin
        if (axi_step == axi_cur.aw_delay && !axi_aw_done) begin
          axi_awvalid <= 1'b1;
          axi_awaddr <= axi_cur.addr;
        end
        if (axi_step == axi_cur.w_delay && !axi_w_done) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= axi_cur.data;
          axi_wstrb <= axi_cur.strb;
        end
        if (axi_step >= axi_cur.resp_delay) axi_bready <= !chance(axi_stall_pct);
      end else begin
        if (axi_step == 0 && !axi_ar_done) begin
          axi_arvalid <= 1'b1;
          axi_araddr <= axi_cur.addr;
        end
        if (axi_step >= axi_cur.resp_delay) axi_rready <= !chance(axi_stall_pct);
      end
      axi_step++;
    end
  endfunction

  // monitors, then drivers
  always @(posedge clk) begin
    bit csr_edge;
    cycle++;
    csr_edge = csr_phase;
    csr_phase <= !csr_phase;

    // outputs held low in reset
    if (cycle >= rst_fall_edge + 5 && cycle <= rst_rise_edge + 2 && rst_rise_edge >= rst_fall_edge) begin
      check(!mesh_req_ready && !mesh_snp_ready && !mesh_rsp_valid && !mesh_dat_valid && !mem_req_valid, "mesh or memory handshake output high in reset");
      check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid, "AXI handshake output high in reset");
    end
    if (!rst_n && cycle >= rst_fall_edge + 5) begin
      check(!mesh_req_ready && !mesh_snp_ready && !mesh_rsp_valid && !mesh_dat_valid && !mem_req_valid, "mesh or memory handshake output high in reset");
      check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid, "AXI handshake output high in reset");
    end

    // back-pressure seen
    if (!in_reset) begin
      if (mesh_req_valid && !mesh_req_ready) stalls_req++;
      if (mesh_snp_valid && !mesh_snp_ready) stalls_snp++;
      if (mesh_rsp_valid && !mesh_rsp_ready) stalls_rsp++;
      if (mesh_dat_valid && !mesh_dat_ready) stalls_dat++;
      if (mem_req_valid && !mem_req_ready) stalls_mrq++;
    end

    // hold of valid outputs
    if (!in_reset) begin
      if (rsp_wait) check(mesh_rsp_valid && mesh_rsp_hdr == rsp_last, "mesh_rsp changed before ready");
      if (dat_wait) check(mesh_dat_valid && {mesh_dat_hdr, mesh_dat_data} == dat_last, "mesh_dat changed before ready");
      if (mrq_wait) check(mem_req_valid && {mem_req_addr, mem_req_tag, mem_req_attr} == mrq_last, "mem_req changed before ready");
    end
    rsp_wait = mesh_rsp_valid && !mesh_rsp_ready;
    rsp_last = mesh_rsp_hdr;
    dat_wait = mesh_dat_valid && !mesh_dat_ready;
    dat_last = {mesh_dat_hdr, mesh_dat_data};
    mrq_wait = mem_req_valid && !mem_req_ready;
    mrq_last = {mem_req_addr, mem_req_tag, mem_req_attr};

    if (!in_reset) begin

      // data channel
      if (mesh_dat_valid && !dat_wait_prev) begin
        if (key_txn.exists(key_of(mesh_dat_hdr[19:9], mesh_dat_hdr[35:20]))) begin
          int id;
          id = key_txn[key_of(mesh_dat_hdr[19:9], mesh_dat_hdr[35:20])];
          if (!mesh_dat_hdr[37] && txn[id].dat_first_valid < 0) txn[id].dat_first_valid = cycle;
        end
      end
      if (mesh_dat_valid && mesh_dat_ready) begin
        if (log_on) $display("LOG %0d DAT %h %h", cycle, mesh_dat_hdr, mesh_dat_data);
        on_data(mesh_dat_hdr, mesh_dat_data);
        last_progress = cycle;
      end

      // response headers
      if (mesh_rsp_valid && !rsp_wait_prev) begin
        if (key_txn.exists(key_of(mesh_rsp_hdr[24:14], mesh_rsp_hdr[40:25]))) begin
          int id;
          id = key_txn[key_of(mesh_rsp_hdr[24:14], mesh_rsp_hdr[40:25])];
          if (txn[id].state == S_SENT && txn[id].rsp_first_valid < 0) txn[id].rsp_first_valid = cycle;
        end
      end
      if (mesh_rsp_valid && mesh_rsp_ready) begin
        if (log_on) $display("LOG %0d RSP %h", cycle, mesh_rsp_hdr);
        on_header(mesh_rsp_hdr);
        round_robin(mesh_rsp_hdr[12:11]);
        if (window_start >= 0 && cycle > window_start && cycle <= window_end) window_hdrs++;
        last_progress = cycle;
      end

      // memory requests
      if (mem_req_valid && mem_req_ready) begin
        if (log_on) $display("LOG %0d MRQ %h %h %h", cycle, mem_req_addr, mem_req_tag, mem_req_attr);
        on_mem_req(mem_req_addr, mem_req_tag, mem_req_attr);
        last_progress = cycle;
      end
    end

    // memory beats driven at the last edge
    if (mem_dat_valid) begin
      if (log_on) $display("LOG %0d MDT %h %h %h", cycle, mem_dat_tag, mem_dat_beat, mem_dat_data);
      if (mem_beat_counted) drops_expected++;
      on_mem_beat(mem_beat_read, mem_dat_beat, mem_beat_counted);
    end

    // requests
    if (mesh_req_valid && mesh_req_ready) begin
      check(!in_reset, "request taken in reset");
      if (log_on) $display("LOG %0d REQ %h", cycle, mesh_req_data);
      if (req_current >= 0) begin
        txn[req_current].state = S_SENT;
        txn[req_current].acc_edge = cycle;
      end
      if (first_req_after_reset < 0) first_req_after_reset = cycle;
      if (window_start >= 0 && cycle > window_start && cycle <= window_end) window_reqs++;
      req_current = -1;
      last_progress = cycle;
    end

    // snoops
    if (mesh_snp_valid && mesh_snp_ready) begin
      check(!in_reset, "snoop taken in reset");
      if (log_on) $display("LOG %0d SNP %h %h", cycle, mesh_snp_hdr, mesh_snp_data);
      if (old_epoch(mesh_snp_hdr[8])) begin
        drops_expected++;
        old_snoops++;
      end
      on_snoop_transfer(snp_current);
      snp_have = 1'b0;
      last_progress = cycle;
    end

    if (csr_edge) begin
      if (!in_reset && cycle > rst_fall_edge + 6 && cycle > rst_rise_edge + 6) begin
        check({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid} == axi_out_last,
              "AXI output changed on a core edge that is not a CSR edge");
      end
      axi_edge();
    end
    axi_out_last = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid};
    dat_wait_prev = dat_wait;
    rsp_wait_prev = rsp_wait;

    // wake reads possible from here on
    begin
      bit owner_busy [logic [45:0]];
      owner_busy.delete();
      foreach (live[index]) begin
        int id;
        id = live[index];
        if (txn[id].state == S_ACCEPTED && !complete_now(id)) owner_busy[txn[id].addr] = 1'b1;
      end
      foreach (live[index]) begin
        int id;
        id = live[index];
        if ((txn[id].state == S_PARKED || (txn[id].state == S_SENT && line_entry.exists(txn[id].addr))) && !owner_busy.exists(txn[id].addr)) begin
          wake_seen[txn[id].slice] = cycle;
        end
      end
    end
    if (cycle % 64 == 0) prune();

    drive();
  end

  function automatic void drive();
    int pick;

    if (clear_drivers) begin
      clear_drivers = 1'b0;
      req_current = -1;
      snp_have = 1'b0;
      axi_queue.delete();
      axi_busy = 1'b0;
      mesh_req_valid <= 1'b0;
      mesh_snp_valid <= 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      return;
    end

    // readies
    if (rsp_pulse > 0) mesh_rsp_ready <= cycle % rsp_pulse == 0;
    else mesh_rsp_ready <= !chance(rsp_stall_pct);
    mesh_dat_ready <= !chance(dat_stall_pct);
    mem_req_ready <= !chance(mrq_stall_pct);

    // workload generator
    if (workload_on && send_queue.size() == 0 && req_current < 0) begin
      int acks;
      acks = (workload_forward || chance(50)) ? 1 : 0;
      void'(new_req(chance(50) ? OP_READ_SHARED : OP_READ_UNIQUE, addr_for_slice(workload_slice >= 0 ? workload_slice : random_word() % 4), acks,
                    (acks == 1 && (workload_forward || chance(fwd_pct))) ? 0 : -1, 1'b0, 0, 0));
    end

    // request driver
    if (req_current < 0) begin
      mesh_req_valid <= 1'b0;
      if (send_queue.size() > 0 && txn[send_queue[0]].send_at <= cycle + 1 && !chance(req_gap_pct) && (!in_reset || cycle >= rst_fall_edge + 5)) begin
        req_current = send_queue.pop_front();
        mesh_req_valid <= 1'b1;
        mesh_req_data <= txn[req_current].word;
      end
    end

    // snoop driver
    if (!snp_have) begin
      mesh_snp_valid <= 1'b0;
      if (snp_queue.size() > 0 && snp_queue[0].not_before <= cycle + 1 && !in_reset && !chance(snp_gap_pct)) begin
        snp_current = snp_queue.pop_front();
        snp_have = 1'b1;
        mesh_snp_valid <= 1'b1;
        mesh_snp_hdr <= snp_current.hdr;
        mesh_snp_data <= snp_current.data;
      end
    end

    // memory beats, one a cycle
    mem_dat_valid <= 1'b0;
    mem_beat_read = -1;
    mem_beat_counted = 1'b0;
    if (extra_beats.size() > 0 && !mem_paused) begin
      beat_t extra;
      extra = extra_beats.pop_front();
      mem_dat_valid <= 1'b1;
      mem_dat_tag <= extra.tag;
      mem_dat_beat <= extra.beat;
      mem_dat_data <= extra.data;
      mem_beat_read = extra.read;
      mem_beat_counted = extra.dropped && !in_reset;
    end else if (!mem_paused && !in_reset) begin
      pick = -1;
      foreach (beat_queue[index]) begin
        int read;
        int due;
        read = beat_queue[index] / 2;
        due = (beat_queue[index] % 2) ? mem_reads[read].due1 : mem_reads[read].due0;
        if (mem_reads[read].hold || due > cycle + 1) continue;
        if (mem_reads[read].stale && cycle + 1 < reset_end_edge + 3) continue;
        pick = index;
        if (mem_in_order || chance(50) || index > 6) break;
      end
      if (pick >= 0) begin
        int read;
        bit beat;
        read = beat_queue[pick] / 2;
        beat = beat_queue[pick] % 2;
        beat_queue.delete(pick);
        mem_dat_valid <= 1'b1;
        mem_dat_tag <= mem_reads[read].tag;
        mem_dat_beat <= beat;
        mem_dat_data <= beat ? mem_reads[read].beat1 : mem_reads[read].beat0;
        mem_beat_read = read;
        mem_beat_counted = mem_reads[read].stale;
      end
    end
  endfunction

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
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

  // watchdog
  int max_cycles = 40000;
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
    if (cycle - last_progress > 4000) begin
      $display("BENCH FAIL: no transfer for 4000 cycles at cycle %0d", cycle);
      $finish;
    end
  end

  // test helpers
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_settled();
    if (send_queue.size() > 0 || snp_queue.size() > 0 || req_current >= 0 || snp_have) return 1'b0;
    foreach (live[index]) begin
      if (!is_final(live[index])) return 1'b0;
    end
    foreach (beat_queue[index]) begin
      if (!mem_reads[beat_queue[index] / 2].hold) return 1'b0;
    end
    return extra_beats.size() == 0;
  endfunction

  task automatic wait_settled(int limit = 6000);
    int start;
    start = cycle;
    while (!all_settled()) begin
      tick();
      if (cycle - start > limit) begin
        fail("traffic did not settle");
        foreach (live[index]) begin
          if (!is_final(live[index])) $display("  request %0d state %0d acks %0d/%0d read %0d", live[index], txn[live[index]].state,
                                               txn[live[index]].acks_done, txn[live[index]].ack_count, txn[live[index]].read);
        end
        return;
      end
    end
    tick(12);
  endtask

  task automatic wait_quiet(int limit = 4000);
    int  start;
    bit  quiet;
    start = cycle;
    do begin
      tick();
      quiet = send_queue.size() == 0 && snp_queue.size() == 0 && req_current < 0 && !snp_have && extra_beats.size() == 0;
      foreach (live[index]) begin
        if (txn[live[index]].state == S_SENT || txn[live[index]].state == S_QUEUED) quiet = 1'b0;
      end
      foreach (beat_queue[index]) begin
        if (!mem_reads[beat_queue[index] / 2].hold) quiet = 1'b0;
      end
      if (cycle - start > limit) begin
        fail("traffic did not go quiet");
        return;
      end
    end while (!quiet);
    tick(6);
  endtask

  task automatic wait_state(int id, int state, int limit = 2000);
    int start;
    start = cycle;
    while (txn[id].state != state) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("request %0d did not reach state %0d (state %0d)", id, state, txn[id].state));
        return;
      end
    end
  endtask

  task automatic wait_decided(int id, int limit = 2000);
    int start;
    start = cycle;
    while (txn[id].state == S_QUEUED || txn[id].state == S_SENT) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("request %0d got no decision", id));
        return;
      end
    end
  endtask

  function automatic void prune();
    int oldest;
    int kept [$];
    oldest = cycle;
    foreach (live[index]) begin
      int id;
      id = live[index];
      if ((txn[id].state == S_SENT || txn[id].state == S_QUEUED) && txn[id].acc_edge >= 0 && txn[id].acc_edge < oldest) oldest = txn[id].acc_edge;
    end
    foreach (live[index]) begin
      int id;
      id = live[index];
      if (txn[id].state == S_ABORTED || txn[id].state == S_NACKED || (txn[id].state == S_DONE && line_free_edge(id) < oldest - LINE_RETURN - 2)) continue;
      kept.push_back(id);
    end
    live = kept;
  endfunction

  // axi access helpers
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp = 2'd0, int order = -1);
    axi_t access;
    int   target;
    access = '{default: 0};
    access.write = 1'b1;
    access.addr = addr;
    access.data = data;
    access.strb = strb;
    access.expect_resp = resp;
    if (order < 0) order = random_word() % 3;
    access.aw_delay = (order == 1) ? random_range(1, 3) : 0;
    access.w_delay = (order == 2) ? random_range(1, 3) : 0;
    access.resp_delay = random_range(0, 3);
    target = axi_done + axi_queue.size() + (axi_busy ? 1 : 0) + 1;
    axi_queue.push_back(access);
    while (axi_done < target) tick();
  endtask

  task automatic axi_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, logic [1:0] resp = 2'd0);
    axi_t access;
    int   target;
    access = '{default: 0};
    access.addr = addr;
    access.check_data = 1'b1;
    access.expect_data = expected;
    access.mask = mask;
    access.expect_resp = resp;
    access.resp_delay = random_range(0, 3);
    target = axi_done + axi_queue.size() + (axi_busy ? 1 : 0) + 1;
    axi_queue.push_back(access);
    while (axi_done < target) tick();
  endtask

  task automatic axi_fetch(logic [11:0] addr, output logic [31:0] value);
    axi_t access;
    int   target;
    access = '{default: 0};
    access.addr = addr;
    access.resp_delay = 0;
    target = axi_done + axi_queue.size() + (axi_busy ? 1 : 0) + 1;
    axi_queue.push_back(access);
    while (axi_done < target) tick();
    value = axi_last_rdata;
  endtask

  task automatic set_ctrl(bit park_en, logic [2:0] agent);
    axi_write(CSR_CTRL, {23'd0, park_en, 5'd0, agent}, 4'b0011);
    cfg_park_en = park_en;
    cfg_agent = agent;
    tick(8);
  endtask

  // The epoch has one bit, so memory and mesh must deliver or discard every beat and snoop transfer
  // of the period before the last reset before the next reset. A test that breaks this on purpose
  // sets reset_rule_expected.
  int reset_rule_breaks = 0;
  bit reset_rule_expected = 1'b0;

  function automatic void check_reset_rule();
    int reads;
    int snoops;
    reads = 0;
    snoops = 0;
    foreach (beat_queue[index]) if (mem_reads[beat_queue[index] / 2].stale) reads++;
    foreach (extra_beats[index]) if (extra_beats[index].read >= 0 && mem_reads[extra_beats[index].read].stale) reads++;
    foreach (snp_queue[index]) if (old_epoch(snp_queue[index].hdr[8])) snoops++;
    if (reads + snoops == 0) return;
    reset_rule_breaks++;
    if (reset_rule_expected) begin
      $display("reset asserted with %0d memory beats and %0d snoop transfers of the period before the last reset outstanding, as the test intends",
               reads, snoops);
    end else begin
      fail($sformatf("reset asserted with %0d memory beats and %0d snoop transfers of the period before the last reset outstanding", reads, snoops));
    end
  endfunction

  // reset, released in a cycle whose csr_phase equals phase
  task automatic do_reset(int cycles, bit phase, bit access_at_end);
    tick();
    clear_drivers = 1'b1;
    tick();
    check_reset_rule();
    rst_n = 1'b0;
    in_reset = 1'b1;
    clear_drivers = 1'b1;
    rst_fall_edge = cycle + 1;
    rst_rise_edge = -1000;
    if (log_on) $display("LOG %0d RST 0", cycle + 1);
    tick(4);
    abort_all();
    repeat (cycles > 6 ? cycles - 6 : 1) tick();
    while (csr_phase != phase) tick();
    if (access_at_end) begin
      void'(new_req(OP_READ_SHARED, addr_for_slice(random_word() % 4), 0, -1, 1'b0, 0, 0));
      axi_queue.push_back('{write: 1'b0, addr: CSR_ID, check_data: 1'b1, expect_data: 32'h4841_0001, mask: 32'hFFFF_FFFF, default: 0});
    end
    first_req_after_reset = -1;
    first_ar_after_reset = -1;
    rst_n = 1'b1;
    rst_rise_edge = cycle + 1;
    if (log_on) $display("LOG %0d RST 1", cycle + 1);
    while (!mesh_req_ready && cycle < rst_rise_edge + 12) tick();
    check(mesh_req_ready, "mesh_req_ready low 12 cycles after reset release");
    reset_end_edge = cycle + 1;
    in_reset = 1'b0;
    cfg_park_en = 1'b1;
    cfg_agent = 3'd0;
    if (access_at_end) begin
      tick(12);
      check(first_req_after_reset == reset_end_edge,
            $sformatf("request waiting at reset end taken at %0d, ports open at %0d", first_req_after_reset, reset_end_edge));
      check(first_ar_after_reset >= 0 && first_ar_after_reset <= reset_end_edge + 3,
            $sformatf("CSR read waiting at reset end taken at %0d, ports open at %0d", first_ar_after_reset, reset_end_edge));
      $display("reset released at edge %0d with csr_phase %0d: ports open at %0d, request taken at %0d, CSR read taken at %0d",
               rst_rise_edge, phase, reset_end_edge, first_req_after_reset, first_ar_after_reset);
    end else begin
      tick();
    end
  endtask

  task automatic check_idle_csrs();
    logic [31:0] value;
    axi_read(CSR_TRK_OCC, 32'd0);
    axi_read(CSR_WQ01, 32'd0);
    axi_read(CSR_WQ23, 32'd0);
    axi_fetch(CSR_NACKS, value);
    check(value == nacks_seen, $sformatf("NACK_COUNT %0d, headers seen %0d", value, nacks_seen));
    axi_fetch(CSR_DROPS, value);
    check(value == drops_expected, $sformatf("DROP_COUNT %0d, expected %0d", value, drops_expected));
  endtask

  // sends one request at a time and waits for its decision
  task automatic one_request(int opcode, logic [45:0] addr, int acks, int fwd_at, bit hold, int bad_kind, output int id);
    id = new_req(opcode, addr, acks, fwd_at, hold, bad_kind, 0);
    wait_decided(id);
  endtask

  // runs
  task automatic run_workload();
    fwd_pct = 50;
    mem_latency_min = 6;
    mem_latency_max = 6;
    workload_on = 1'b1;
    window_start = cycle + 600;
    window_end = window_start + 2000;
    while (cycle < window_end + 10) tick();
    workload_on = 1'b0;
    wait_settled();
    $display("workload: %0d requests, %0d headers, %0d lines in %0d cycles; NACK causes tracker %0d lines %0d nodes %0d",
             window_reqs, window_hdrs, window_lines, window_end - window_start, cause_seen[CAUSE_TRACKER], cause_seen[CAUSE_LINES], cause_seen[CAUSE_NODES]);
    $display("FIGURE req_per_kcycle %0.1f", window_reqs * 1000.0 / (window_end - window_start));
    $display("FIGURE hdr_per_kcycle %0.1f", window_hdrs * 1000.0 / (window_end - window_start));
    $display("FIGURE line_per_kcycle %0.1f", window_lines * 1000.0 / (window_end - window_start));
    check(window_lines > 0, "workload moved no lines");

    // one slice, every ack a forward 1 to 3 cycles after the ACCEPT, memory data 20 cycles after the read
    workload_slice = int'(random_word() % 4);
    workload_forward = 1'b1;
    ack_delay_max = 2;
    mem_latency_min = 20;
    mem_latency_max = 20;
    window_reqs = 0;
    window_hdrs = 0;
    window_lines = 0;
    workload_on = 1'b1;
    window_start = cycle + 600;
    window_end = window_start + 2000;
    while (cycle < window_end + 10) tick();
    workload_on = 1'b0;
    wait_settled();
    workload_slice = -1;
    workload_forward = 1'b0;
    ack_delay_max = 0;
    $display("forward workload on slice %0d: %0d requests, %0d headers, %0d lines in %0d cycles",
             txn[txn_count - 1].slice, window_reqs, window_hdrs, window_lines, window_end - window_start);
    $display("FIGURE forward_line_per_kcycle %0.1f", window_lines * 1000.0 / (window_end - window_start));
    check(window_lines * 1000 >= 500 * (window_end - window_start),
          $sformatf("%0d lines in %0d cycles with forwards, limit 500 per 1000 cycles", window_lines, window_end - window_start));
  endtask

  // the latency limit covers memory data whose last beat is on mem_dat this many cycles before the last ack
  localparam int MEMORY_LEAD = 3;

  task automatic run_latency();
    int id;
    mem_latency_min = 2;
    mem_latency_max = 3;
    for (int round = 0; round < 24; round++) begin
      int acks;
      int op;
      int forward_at;
      acks = 1 + round % 3;
      op = (round % 6 == 5) ? OP_CLEAN_UNIQUE : round % 2;

      // the forward is the last ack, or its beat 1 is followed by the last ack in the next cycle
      forward_at = -1;
      if (round % 4 == 3) forward_at = acks - 1;
      if (round % 4 == 1 && acks > 1) forward_at = acks - 2;
      id = new_req(op, addr_for_slice(round % 4), acks, forward_at, 1'b1, 0, 0);
      txn[id].measure = 1'b1;
      wait_decided(id);
      check(txn[id].state == S_ACCEPTED, $sformatf("uncontested request %0d not accepted", id));
      tick(20);
      release_acks(id);
      wait_state(id, S_DONE);
      tick(4);
    end
    for (int round = 0; round < 4; round++) begin
      one_request(OP_READ_SHARED, addr_for_slice(round), 0, -1, 1'b0, 1 + round, id);
      txn[id].measure = 1'b1;
      tick(4);
    end

    // memory data just early enough for the limit
    for (int round = 0; round < 4; round++) begin
      int read;
      mem_hold_slices = 4'b1111;
      id = new_req(round % 2, addr_for_slice(round), 1, -1, 1'b1, 0, 0);
      txn[id].measure = 1'b1;
      wait_state(id, S_ACCEPTED);
      while (txn[id].read < 0) tick();
      mem_hold_slices = 4'b0000;
      read = txn[id].read;
      mem_reads[read].due0 = cycle + 4;
      mem_reads[read].due1 = cycle + 5;
      mem_reads[read].hold = 1'b0;

      // an ack queued here is transferred at the second edge after it
      while (cycle < mem_reads[read].due1 + MEMORY_LEAD - 2) tick();
      release_acks(id);
      wait_state(id, S_DONE);
      check(txn[id].last_ack_edge - mem_reads[read].delivered1 == MEMORY_LEAD,
            $sformatf("last memory beat at %0d and last ack at %0d, expected %0d cycles apart", mem_reads[read].delivered1, txn[id].last_ack_edge, MEMORY_LEAD));
      tick(4);
    end
    wait_settled();
    $display("FIGURE decision_cycles %0d", decision_max);
    $display("FIGURE ack_to_data_cycles %0d", ack_to_data_max);
    check(decision_max > 0 && ack_to_data_max > 0, "latency not measured");
    check(decision_max <= 7, $sformatf("request to decision in %0d cycles, limit 7", decision_max));
    check(ack_to_data_max <= 9, $sformatf("last ack to first data beat in %0d cycles, limit 9", ack_to_data_max));
  endtask

  // owner with parked requests behind it; data must leave in ACCEPT order
  task automatic park_chain(int slice, int parked, bit mixed);
    int          owner;
    int          waiter;
    logic [45:0] addr;
    addr = addr_for_slice(slice);
    owner = new_req(OP_READ_UNIQUE, addr, 2, mixed ? 1 : -1, 1'b1, 0, 0);
    for (int index = 0; index < parked; index++) begin
      int op;
      op = mixed ? random_word() % 3 : OP_READ_SHARED;
      waiter = new_req(op, addr, mixed ? random_word() % 3 : 0, (mixed && chance(40)) ? 0 : -1, 1'b0, 0, 0);
    end
    wait_decided(waiter);
    check(txn[owner].state == S_ACCEPTED, "chain owner not accepted");
    release_acks(owner);
  endtask

  task automatic run_conflict();
    int          id;
    int          other;
    logic [45:0] addr;
    mem_latency_min = 2;
    mem_latency_max = 12;
    mem_in_order = 1'b0;
    ack_delay_max = 3;

    // chains of parked requests, one and several lines at once
    park_chain(0, 4, 1'b0);
    wait_settled();
    for (int slice = 0; slice < 4; slice++) park_chain(slice, 3, 1'b1);
    wait_settled();
    for (int line = 0; line < 4; line++) park_chain(1, 2, 1'b1);
    wait_settled();

    // back-to-back requests to one line and to two lines of a slice
    addr = addr_for_slice(2);
    id = new_req(OP_READ_SHARED, addr, 1, -1, 1'b0, 0, 0);
    other = new_req(OP_READ_SHARED, addr, 0, -1, 1'b0, 0, 0);
    void'(new_req(OP_READ_UNIQUE, addr_for_slice(2), 0, -1, 1'b0, 0, 0));
    void'(new_req(OP_READ_UNIQUE, addr_for_slice(2), 0, -1, 1'b0, 0, 0));
    wait_settled();

    // park and wake read colliding, and a request meeting the last ack
    for (int offset = -6; offset <= 8; offset++) begin
      int owner;
      int start;
      addr = addr_for_slice(3);
      owner = new_req(OP_READ_SHARED, addr, 1, -1, 1'b1, 0, 0);
      if (offset % 2 == 0) void'(new_req(OP_READ_SHARED, addr, 0, -1, 1'b0, 0, 0));
      wait_quiet();
      start = cycle + 4;
      snp_queue.push_back('{txn: owner, hdr: {1'b0, 1'b0, epoch_current[0], txn[owner].slice, txn[owner].entry}, data: '0, not_before: start});
      txn[owner].acks_queued = 1;
      txn[owner].hold = 1'b0;
      void'(new_req(OP_READ_SHARED, addr, 0, -1, 1'b0, 0, start + offset));
      void'(new_req(OP_CLEAN_UNIQUE, addr, 0, -1, 1'b0, 0, start + offset + 1));
      wait_settled();
    end
    $display("wait-queue busy NACKs seen in the sweep: %0d", wq_busy_seen);
    check(wq_busy_seen > 0, "no request met a wake read (WQ_BUSY never seen)");

    // forward only, forward before and after memory data, memory only
    mem_in_order = 1'b1;
    mem_hold_slices = 4'b0001;
    id = new_req(OP_READ_UNIQUE, addr_for_slice(0), 2, 1, 1'b0, 0, 0);
    wait_state(id, S_DONE);
    check(!mem_in(id), "forward data waited for memory data");
    mem_hold_slices = 4'b0000;
    for (int read = 0; read < read_count; read++) mem_reads[read].hold = 1'b0;
    wait_settled();
    for (int round = 0; round < 8; round++) begin
      id = new_req(round % 2, addr_for_slice(round % 4), 1 + round % 2, round % 3 == 2 ? -1 : 0, 1'b1, 0, 0);
      wait_state(id, S_ACCEPTED);
      if (round % 2 == 0) begin
        while (!mem_in(id)) tick();
        tick(3);
      end
      release_acks(id);
    end
    wait_settled();

    // a forward serves a line whose memory read is slow. The line is read out, and the next data
    // request of the slice must take another line, because the late beats are still due to it.
    tick(LINE_RETURN);
    mem_hold_slices = 4'b0010;
    id = new_req(OP_READ_SHARED, addr_for_slice(1), 1, 0, 1'b0, 0, 0);
    wait_state(id, S_DONE);
    while (txn[id].read < 0) tick();
    tick(LINE_RETURN);
    other = new_req(OP_READ_UNIQUE, addr_for_slice(1), 0, -1, 1'b0, 0, 0);
    wait_state(other, S_ACCEPTED);
    while (txn[other].read < 0) tick();
    check(mem_reads[txn[other].read].tag[4:0] != mem_reads[txn[id].read].tag[4:0],
          $sformatf("line %0d taken again with its memory read outstanding", mem_reads[txn[id].read].tag[4:0]));
    mem_hold_slices = 4'b0000;
    for (int read = 0; read < read_count; read++) mem_reads[read].hold = 1'b0;
    wait_settled();
    tick(LINE_RETURN);
    one_request(OP_READ_SHARED, addr_for_slice(1), 0, -1, 1'b0, 0, other);
    while (txn[other].read < 0) tick();
    check(mem_reads[txn[other].read].tag[4:0] == mem_reads[txn[id].read].tag[4:0],
          $sformatf("line %0d not back in its pool after its memory beats", mem_reads[txn[id].read].tag[4:0]));
    wait_settled();

    // forward for a request without a line, extra and stray acks
    id = new_req(OP_CLEAN_UNIQUE, addr_for_slice(1), 2, 0, 1'b0, 0, 0);
    wait_settled();
    mem_hold_slices = 4'b0100;
    id = new_req(OP_READ_SHARED, addr_for_slice(2), 1, -1, 1'b0, 0, 0);
    wait_state(id, S_ACCEPTED);
    while (txn[id].acks_done < 1) tick();
    stray_ack({2'd2, txn[id].entry}, 1'b0, cycle + 1);
    stray_ack({2'd2, txn[id].entry}, 1'b1, cycle + 1);
    tick(10);
    mem_hold_slices = 4'b0000;
    for (int read = 0; read < read_count; read++) mem_reads[read].hold = 1'b0;
    wait_settled();
    for (int entry = 0; entry < 64; entry++) stray_ack({2'd3, 6'(entry)}, entry % 5 == 0, cycle + 1);
    while (snp_queue.size() > 0 || snp_have) tick();
    tick(60);
    for (int round = 0; round < 12; round++) void'(new_req(random_word() % 3, addr_for_slice(3), 1 + random_word() % 3, -1, 1'b0, 0, 0));
    wait_settled();

    // park disabled
    addr = addr_for_slice(0);
    id = new_req(OP_READ_SHARED, addr, 1, -1, 1'b1, 0, 0);
    wait_state(id, S_ACCEPTED);
    set_ctrl(1'b0, 3'd0);
    one_request(OP_READ_UNIQUE, addr, 0, -1, 1'b0, 0, other);
    check(txn[other].state == S_NACKED, "park disabled: conflicting request not NACKed");
    release_acks(id);
    wait_settled();
    set_ctrl(1'b1, 3'd0);
  endtask

  // one owner and NODES - 1 parked requests take every node, in every slice
  task automatic fill_nodes();
    int          id;
    int          owners [4];
    int          last [4];
    logic [45:0] lines [4];
    for (int slice = 0; slice < 4; slice++) begin
      lines[slice] = addr_for_slice(slice);
      owners[slice] = new_req(OP_READ_SHARED, lines[slice], 1, -1, 1'b1, 0, 0);
    end
    for (int node = 0; node < NODES - 1; node++) begin
      for (int slice = 0; slice < 4; slice++) begin
        last[slice] = new_req(node % 3 == 2 ? OP_CLEAN_UNIQUE : OP_READ_SHARED, lines[slice], 0, -1, 1'b0, 0, 0);
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      int parked;
      wait_decided(last[slice], 6000);
      parked = 0;
      foreach (live[index]) begin
        if (txn[live[index]].addr == lines[slice] && txn[live[index]].state == S_PARKED) parked++;
      end
      check(parked == NODES - 1, $sformatf("slice %0d parked %0d requests behind one entry, %0d nodes were free", slice, parked, NODES - 1));
    end
    for (int slice = 0; slice < 4; slice++) begin
      one_request(OP_READ_SHARED, lines[slice], 0, -1, 1'b0, 0, id);
      check(txn[id].state == S_NACKED, "park with no free node not NACKed");
      one_request(OP_READ_SHARED, addr_for_slice(slice), 0, -1, 1'b0, 0, id);
      check(txn[id].state == S_NACKED, "new line with no free node not NACKed");
    end
    axi_read(CSR_WQ01, {16'(NODES), 16'(NODES)}, 32'h01FF_01FF);
    axi_read(CSR_WQ23, {16'(NODES), 16'(NODES)}, 32'h01FF_01FF);
    for (int slice = 0; slice < 4; slice++) release_acks(owners[slice]);
    wait_settled(30000);
  endtask

  // every node serves as a freed empty tail. Each step opens as many new lists as the entries
  // beside the owner allow, frees them, and parks as many requests on the owner, so that the
  // next step's tails are nodes not yet used. The last step gets the nodes that are left.
  localparam int TAIL_LISTS = ENTRIES - 1;
  localparam int TAIL_STEPS = (NODES - 1) / TAIL_LISTS;
  localparam int TAIL_LAST  = (NODES - 1) % TAIL_LISTS;

  task automatic sweep_tails();
    int          owners [4];
    int          last [4];
    int          accepted [4];
    int          held [$];
    logic [45:0] lines [4];
    for (int slice = 0; slice < 4; slice++) begin
      lines[slice] = addr_for_slice(slice);
      owners[slice] = new_req(OP_READ_UNIQUE, lines[slice], 1, -1, 1'b1, 0, 0);
    end
    for (int step = 0; step <= TAIL_STEPS; step++) begin
      for (int index = 0; index < TAIL_LISTS; index++) begin
        for (int slice = 0; slice < 4; slice++) held.push_back(new_req(OP_CLEAN_UNIQUE, addr_for_slice(slice), 1, -1, 1'b1, 0, 0));
      end
      accepted = '{0, 0, 0, 0};
      foreach (held[index]) begin
        wait_decided(held[index]);
        if (txn[held[index]].state == S_ACCEPTED) accepted[txn[held[index]].slice]++;
      end
      for (int slice = 0; slice < 4; slice++) begin
        check(accepted[slice] == (step == TAIL_STEPS ? TAIL_LAST : TAIL_LISTS),
              $sformatf("slice %0d accepted %0d new lists with %0d nodes in use", slice, accepted[slice], TAIL_LISTS * step + 1));
      end
      foreach (held[index]) release_acks(held[index]);
      foreach (held[index]) if (txn[held[index]].state == S_ACCEPTED) wait_state(held[index], S_DONE);
      held.delete();
      if (step == TAIL_STEPS) break;
      for (int index = 0; index < TAIL_LISTS; index++) begin
        for (int slice = 0; slice < 4; slice++) last[slice] = new_req(index % 3 == 2 ? OP_READ_SHARED : OP_CLEAN_UNIQUE, lines[slice], 0, -1, 1'b0, 0, 0);
      end
      for (int slice = 0; slice < 4; slice++) wait_decided(last[slice]);
    end
    for (int slice = 0; slice < 4; slice++) release_acks(owners[slice]);
    wait_settled(30000);
  endtask

  task automatic run_nack();
    int          id;
    int          owner;
    int          held [$];
    logic [45:0] addr;
    logic [31:0] value;
    mem_latency_min = 2;
    mem_latency_max = 5;

    // malformed
    for (int kind = BAD_AGENT; kind <= BAD_FLIP; kind++) begin
      for (int round = 0; round < 4; round++) begin
        one_request(random_word() % 3, addr_for_slice(round), 1, -1, 1'b0, kind, id);
        check(txn[id].state == S_NACKED, $sformatf("malformed request %0d (kind %0d) not NACKed", id, kind));
      end
    end
    for (int bit_index = 107; bit_index < 112; bit_index++) begin
      id = new_req(OP_READ_SHARED, addr_for_slice(0), 0, -1, 1'b0, 0, 0);
      txn[id].word[bit_index] = 1'b1;
      txn[id].bad = 1'b1;
      wait_decided(id);
    end
    set_ctrl(1'b1, 3'd5);
    one_request(OP_READ_SHARED, addr_for_slice(1), 0, -1, 1'b0, 0, id);
    check(txn[id].state != S_NACKED, "request for agent 5 refused after CTRL.agent_id = 5");
    one_request(OP_READ_SHARED, addr_for_slice(1), 0, -1, 1'b0, 1, id);
    set_ctrl(1'b1, 3'd0);
    wait_settled();

    // tracker full, data and dataless
    for (int entry = 0; entry < ENTRIES; entry++) held.push_back(new_req(entry % 3, addr_for_slice(2), 1, -1, 1'b1, 0, 0));
    foreach (held[index]) begin
      wait_decided(held[index]);
      check(txn[held[index]].state == S_ACCEPTED, $sformatf("request %0d of %0d to an idle tracker not accepted", index, ENTRIES));
    end
    one_request(OP_READ_SHARED, addr_for_slice(2), 0, -1, 1'b0, 0, id);
    check(txn[id].state == S_NACKED, "request to a full tracker not NACKed");
    one_request(OP_CLEAN_UNIQUE, addr_for_slice(2), 0, -1, 1'b0, 0, id);
    one_request(OP_READ_SHARED, addr_for_slice(1), 0, -1, 1'b0, 0, id);
    check(txn[id].state == S_ACCEPTED, "another slice refused while one tracker is full");
    tick(10);
    axi_read(CSR_STICKY, 32'h4);
    foreach (held[index]) release_acks(held[index]);
    held.delete();
    wait_settled();

    // forwards free their entries while held memory beats keep the lines
    mem_hold_slices = 4'b0010;
    for (int line = 0; line < LINES; line++) begin
      held.push_back(new_req(OP_READ_SHARED, addr_for_slice(1), 1, 0, 1'b0, 0, 0));

      // the lines outnumber the entries, so each batch must free its entries first
      if (held.size() % ENTRIES == 0 || line == LINES - 1) foreach (held[index]) wait_state(held[index], S_DONE);
    end
    tick(10);
    one_request(OP_READ_UNIQUE, addr_for_slice(1), 0, -1, 1'b0, 0, id);
    check(txn[id].state == S_NACKED, "data request with every line held not NACKed");
    one_request(OP_CLEAN_UNIQUE, addr_for_slice(1), 0, -1, 1'b0, 0, id);
    check(txn[id].state == S_ACCEPTED, "dataless request refused while only lines are exhausted");
    mem_hold_slices = 4'b0000;
    for (int read = 0; read < read_count; read++) mem_reads[read].hold = 1'b0;
    held.delete();
    wait_settled();
    one_request(OP_READ_UNIQUE, addr_for_slice(1), 0, -1, 1'b0, 0, id);
    check(txn[id].state == S_ACCEPTED, "lines did not return after their memory beats");
    wait_settled();

    sweep_tails();
    fill_nodes();

    check(cause_seen[CAUSE_MALFORMED] > 0 && cause_seen[CAUSE_TRACKER] > 0 && cause_seen[CAUSE_LINES] > 0 && cause_seen[CAUSE_NODES] > 0,
          "a NACK cause was not seen");
    axi_fetch(CSR_NACKS, value);
    check(value == nacks_seen, $sformatf("NACK_COUNT %0d, headers seen %0d", value, nacks_seen));
  endtask

  task automatic random_traffic(int count, int conflict_pct);
    logic [45:0] recent [$];
    for (int index = 0; index < count; index++) begin
      logic [45:0] addr;
      int acks;
      int op;
      if (recent.size() > 0 && chance(conflict_pct)) addr = recent[random_word() % recent.size()];
      else addr = addr_for_slice(random_word() % 4);
      recent.push_back(addr);
      if (recent.size() > 8) void'(recent.pop_front());
      acks = random_word() % 4;
      op = random_word() % 3;
      void'(new_req(op, addr, acks, (acks > 0 && chance(fwd_pct)) ? random_word() % acks : -1, 1'b0, chance(3) ? 1 + random_word() % 6 : 0, 0));
      while (send_queue.size() > 4) tick();
      if (index % 32 == 0) prune();
    end
  endtask

  task automatic run_stall();
    req_gap_pct = 20;
    snp_gap_pct = 30;
    rsp_stall_pct = 40;
    dat_stall_pct = 40;
    mrq_stall_pct = 40;
    mem_latency_min = 1;
    mem_latency_max = 40;
    mem_in_order = 1'b0;
    ack_delay_max = 6;
    fwd_pct = 40;
    random_traffic(1000, 15);
    rsp_stall_pct = 90;
    random_traffic(100, 10);
    rsp_stall_pct = 10;
    dat_stall_pct = 90;
    random_traffic(150, 10);
    dat_stall_pct = 10;
    mrq_stall_pct = 90;
    random_traffic(150, 10);
    mrq_stall_pct = 0;
    wait_quiet();

    // forwards and memory beats at full rate compete for the line-buffer banks
    req_gap_pct = 0;
    snp_gap_pct = 0;
    rsp_stall_pct = 0;
    dat_stall_pct = 0;
    ack_delay_max = 0;
    mem_latency_min = 1;
    mem_latency_max = 3;
    mem_in_order = 1'b1;
    for (int index = 0; index < 400; index++) begin
      void'(new_req(OP_READ_SHARED, addr_for_slice(index % 4), 2, 0, 1'b0, 0, 0));
      while (send_queue.size() > 4) tick();
    end
    wait_settled(20000);

    // memory beats 0 hold bank 0 while forwards wait for it
    begin
      int held [$];
      mem_hold_slices = 4'b1111;
      for (int index = 0; index < 48; index++) held.push_back(new_req(OP_READ_SHARED, addr_for_slice(index % 4), 2, 0, 1'b1, 0, 0));
      foreach (held[index]) begin
        wait_state(held[index], S_ACCEPTED);
        while (txn[held[index]].read < 0) tick();
      end
      mem_hold_slices = 4'b0000;
      foreach (held[index]) begin
        mem_reads[txn[held[index]].read].due0 = cycle;
        mem_reads[txn[held[index]].read].due1 = cycle + 80;
        mem_reads[txn[held[index]].read].hold = 1'b0;
        release_acks(held[index]);
      end
      wait_settled(20000);
    end

    // headers of every slice wait behind a stalled mesh_rsp
    order_strict = 0;
    order_check = 1'b1;
    rsp_stall_pct = 50;
    for (int index = 0; index < 400; index++) begin
      void'(new_req(index % 3 == 2 ? OP_CLEAN_UNIQUE : OP_READ_SHARED, addr_for_slice(index % 4), 0, -1, 1'b0, 0, 0));
      while (send_queue.size() > 4) tick();
    end
    wait_settled();
    order_check = 1'b0;
    rsp_stall_pct = 0;
    $display("headers checked against a single round-robin choice: %0d", order_strict);
    check(order_strict >= 100, "too few headers checked against the round robin");
    $display("mesh_snp stalled %0d cycles", stalls_snp);
    check(stalls_req > 0 && stalls_snp > 0 && stalls_rsp > 0 && stalls_dat > 0 && stalls_mrq > 0, "a channel was never back-pressured");
  endtask

  task automatic run_random();
    req_gap_pct = 5;
    snp_gap_pct = 10;
    rsp_stall_pct = 10;
    dat_stall_pct = 10;
    mrq_stall_pct = 10;
    mem_latency_min = 1;
    mem_latency_max = 24;
    mem_in_order = 1'b0;
    ack_delay_max = 4;
    fwd_pct = 30;
    random_traffic(1500, 25);
    if (seed % 2 == 0) begin
      wait_quiet();
      set_ctrl(1'b0, 3'd0);
      random_traffic(800, 30);
      wait_quiet();
      set_ctrl(1'b1, 3'd6);
      random_traffic(800, 20);
      check(cause_seen[CAUSE_CONFLICT] > 0, "no CONFLICT NACK with parking disabled");
      wait_quiet();
      req_gap_pct = 0;
      mem_latency_min = 40;
      mem_latency_max = 150;
      random_traffic(600, 5);
      wait_settled(20000);
      mem_latency_min = 1;
      mem_latency_max = 8;
      rsp_stall_pct = 0;
      fill_nodes();
    end
    wait_settled(20000);
  endtask

  task automatic run_reset();
    int          id;
    int          owner;
    logic [31:0] value;
    int          stale_reads;
    for (int round = 0; round < 4; round++) begin
      mem_latency_min = 20;
      mem_latency_max = 60;
      mem_in_order = 1'b0;
      fwd_pct = 20;
      ack_delay_max = 4;
      if (round < 3) begin
        random_traffic(150, 10);
      end else begin
        int wholes [$];
        int halves [$];

        // every line has forward data at the reset. The lines beyond the entries take a whole
        // forward and are kept by their held memory beats, and the others get beat 0 and no beat 1.
        tick(LINE_RETURN);
        mem_hold_slices = 4'b1111;
        for (int index = 0; index < 4 * (LINES - HELD_LINES); index++) wholes.push_back(new_req(OP_READ_SHARED, addr_for_slice(index % 4), 1, 0, 1'b0, 0, 0));
        foreach (wholes[index]) wait_state(wholes[index], S_DONE);
        for (int index = 0; index < 4 * HELD_LINES; index++) halves.push_back(new_req(OP_READ_SHARED, addr_for_slice(index % 4), 1, 0, 1'b1, 0, 0));
        foreach (halves[index]) wait_state(halves[index], S_ACCEPTED);
        foreach (halves[index]) begin
          snp_queue.push_back('{txn: -1, hdr: {1'b0, 1'b1, epoch_current[0], txn[halves[index]].slice, txn[halves[index]].entry}, data: random_data(), not_before: 0});
        end
        while (snp_queue.size() > 0 || snp_have) tick();

        // beats reach the banks before the reset
        tick(16);
        mem_hold_slices = 4'b0000;
      end
      stale_reads = 0;
      foreach (beat_queue[index]) stale_reads++;
      check(stale_reads > 0, "no memory beats outstanding at reset");
      $display("reset %0d with %0d memory beats outstanding", round, stale_reads);

      // beats during reset are neither taken nor counted
      fork
        do_reset(10 + round, round % 2, 1'b1);
        for (int read = 0; read < read_count; read++) mem_reads[read].hold = 1'b0;
        begin
          tick(6);
          for (int index = 0; index < 3 && beat_queue.size() > 0; index++) begin
            int read;
            read = beat_queue[0] / 2;
            extra_beats.push_back('{tag: mem_reads[read].tag, beat: beat_queue[0] % 2, data: random_data(), read: read, dropped: 1'b0});
            void'(beat_queue.pop_front());
          end
        end
      join

      // every line is filled from memory after the reset
      if (round == 3) begin
        int kept [$];
        int lines [$];
        wait_settled(20000);
        tick(LINE_RETURN);
        for (int pass = 0; pass < 2; pass++) begin

          // the second pass keeps the lowest lines with whole forwards and held memory beats, so
          // that its memory reads reach the lines beyond the entries
          if (pass == 1) begin
            mem_hold_slices = 4'b1111;
            for (int index = 0; index < 4 * (LINES - HELD_LINES); index++) kept.push_back(new_req(OP_READ_SHARED, addr_for_slice(index % 4), 1, 0, 1'b0, 0, 0));
            foreach (kept[index]) wait_state(kept[index], S_DONE);
            mem_hold_slices = 4'b0000;
          end
          mem_hold_slices = 4'b1111;
          for (int index = 0; index < 4 * HELD_LINES; index++) lines.push_back(new_req(OP_READ_SHARED, addr_for_slice(index % 4), 1, -1, 1'b1, 0, 0));
          foreach (lines[index]) begin
            wait_state(lines[index], S_ACCEPTED);
            while (txn[lines[index]].read < 0) tick();
          end
          mem_hold_slices = 4'b0000;
          foreach (lines[index]) release_acks(lines[index]);
          foreach (lines[index]) while (txn[lines[index]].acks_done < txn[lines[index]].ack_count) tick();

          // every beat 1 of the pass comes after every beat 0, so a line that reports its memory
          // data before beat 1 is read out with stale data
          foreach (lines[index]) begin
            mem_reads[txn[lines[index]].read].due0 = cycle;
            mem_reads[txn[lines[index]].read].due1 = cycle + 8 * HELD_LINES;
          end
          for (int read = 0; read < read_count; read++) mem_reads[read].hold = 1'b0;
          wait_settled(20000);
          tick(LINE_RETURN);
          lines.delete();
        end
      end

      // new reads on the same lines while old beats still arrive
      mem_latency_min = 4;
      mem_latency_max = 30;
      random_traffic(150, 10);
      wait_settled(20000);
      axi_fetch(CSR_DROPS, value);
      check(value == drops_expected, $sformatf("DROP_COUNT %0d, expected %0d", value, drops_expected));
      $display("reset %0d: DROP_COUNT %0d", round, value);
    end

    // duplicate beat, and a beat for a line with no read
    mem_hold_slices = 4'b1000;
    id = new_req(OP_READ_SHARED, addr_for_slice(3), 0, -1, 1'b0, 0, 0);
    while (txn[id].read < 0) tick();
    extra_beats.push_back('{tag: mem_reads[txn[id].read].tag, beat: 1'b0, data: mem_reads[txn[id].read].beat0, read: txn[id].read, dropped: 1'b0});
    tick(4);
    extra_beats.push_back('{tag: mem_reads[txn[id].read].tag, beat: 1'b0, data: random_data(), read: -1, dropped: 1'b1});
    tick(4);
    mem_reads[txn[id].read].hold = 1'b0;
    foreach (beat_queue[index]) if (beat_queue[index] / 2 == txn[id].read && beat_queue[index] % 2 == 0) begin
      beat_queue.delete(index);
      break;
    end
    mem_hold_slices = 4'b0000;
    wait_settled();
    extra_beats.push_back('{tag: {epoch_current[0], mem_reads[txn[id].read].tag[6:0]}, beat: 1'b1, data: random_data(), read: -1, dropped: 1'b1});
    wait_settled();
    for (int line = 0; line < 128; line++) begin
      extra_beats.push_back('{tag: {epoch_current[0], 7'(line)}, beat: line % 2 == 1, data: random_data(), read: -1, dropped: 1'b1});
    end
    wait_settled();
    axi_fetch(CSR_DROPS, value);
    check(value == drops_expected, $sformatf("DROP_COUNT %0d, expected %0d", value, drops_expected));
    axi_fetch(CSR_NACKS, value);
    check(value == nacks_seen, $sformatf("NACK_COUNT %0d, headers seen %0d", value, nacks_seen));

    // an ack and a forward from before a reset reach the new transaction on their entry ahead of
    // its own, with its memory data in, and must be dropped
    owner = new_req(OP_READ_SHARED, addr_for_slice(0), 3, 2, 1'b1, 0, 0);
    wait_state(owner, S_ACCEPTED);
    do_reset(10, 1'b0, 1'b0);
    id = new_req(OP_READ_SHARED, addr_for_slice(0), 2, 1, 1'b1, 0, 0);
    wait_state(id, S_ACCEPTED);
    check(txn[id].entry == txn[owner].entry, $sformatf("new transaction on entry %0d, the old acks name entry %0d", txn[id].entry, txn[owner].entry));
    while (!mem_in(id)) tick();
    old_snoops = 0;
    stale_ack({2'd0, txn[owner].entry}, 1'b0);
    stale_ack({2'd0, txn[owner].entry}, 1'b1);
    while (snp_queue.size() > 0 || snp_have) tick();
    tick(40);
    check(txn[id].state == S_ACCEPTED, "new transaction released by acks from before the reset");
    check(old_snoops == 3, $sformatf("%0d old snoop transfers taken, expected 3", old_snoops));
    release_acks(id);
    wait_state(id, S_DONE);
    wait_settled();
    axi_fetch(CSR_DROPS, value);
    check(value == drops_expected, $sformatf("DROP_COUNT %0d after old snoop transfers, expected %0d", value, drops_expected));

    // a second reset with a read and an ack of the first period outstanding breaks the rule, and the
    // check must fire. Memory and mesh then discard them.
    mem_hold_slices = 4'b0001;
    id = new_req(OP_READ_SHARED, addr_for_slice(0), 1, -1, 1'b1, 0, 0);
    while (txn[id].read < 0) tick();
    do_reset(10, 1'b1, 1'b0);
    snp_queue.push_back('{txn: -1, hdr: {1'b0, 1'b0, epoch_before[0], 2'd0, txn[id].entry}, data: '0, not_before: cycle + 1000});
    reset_rule_breaks = 0;
    reset_rule_expected = 1'b1;
    do_reset(10, 1'b0, 1'b0);
    reset_rule_expected = 1'b0;
    check(reset_rule_breaks == 1, "reset with the previous period's read and ack outstanding not caught");
    mem_hold_slices = 4'b0000;
    for (int index = beat_queue.size() - 1; index >= 0; index--) begin
      if (beat_queue[index] / 2 == txn[id].read) beat_queue.delete(index);
    end
  endtask

  // gives a queued request other kept fields, before it is sent
  function automatic void set_fields(int id, logic [10:0] requester, logic [15:0] txn_id, logic [3:0] qos, logic [15:0] attr);
    key_txn.delete(key_of(txn[id].requester, txn[id].txn_id));
    txn[id].requester = requester;
    txn[id].txn_id = txn_id;
    txn[id].attr = attr;
    txn[id].word = make_word(txn[id].opcode, requester, txn_id, txn[id].ack_count, qos, attr, txn[id].addr, cfg_agent);
    key_txn[key_of(requester, txn_id)] = id;
  endfunction

  function automatic logic [15:0] walking(int index, int width);
    logic [15:0] value;
    value = 16'd1 << (index % width);
    if ((index / width) % 2 == 1) value = ~value;
    return value;
  endfunction

  // Woken heads carry walking-bit requesters, transaction IDs, QoS and attributes, every opcode
  // and every ack count. The headers, memory reads, data responses and the release after the
  // last ack check each field where it leaves the agent. QoS leaves at no port.
  task automatic park_heads(int slice, int count, bit dataless, ref int pattern, output int owner, ref int heads [$]);
    logic [45:0] addr;
    addr = addr_for_slice(slice);
    owner = new_req(OP_READ_UNIQUE, addr, 1, -1, 1'b1, 0, 0);
    heads.delete();
    for (int index = 0; index < count; index++) begin
      int id;
      id = new_req(dataless ? OP_CLEAN_UNIQUE : pattern % 3, addr, dataless ? 0 : pattern % 32, -1, 1'b0, 0, 0);
      set_fields(id, 11'(walking(pattern, 11)), walking(pattern + 3, 16), 4'(pattern), walking(pattern + 7, 16));
      heads.push_back(id);
      pattern++;
    end
    foreach (heads[index]) begin
      wait_decided(heads[index]);
      check(txn[heads[index]].state == S_PARKED, $sformatf("request %0d for a woken head not parked", heads[index]));
    end
  endtask

  task automatic run_wake_fields();
    int owner;
    int heads [$];
    int news [$];
    int pattern;
    mem_latency_min = 2;
    mem_latency_max = 8;
    mem_in_order = 1'b0;
    ack_delay_max = 3;
    pattern = 0;

    // every field and ack count
    for (int slice = 0; slice < 4; slice++) begin
      park_heads(slice, 16, 1'b0, pattern, owner, heads);
      release_acks(owner);
      foreach (heads[index]) wait_state(heads[index], S_DONE, 6000);
    end
    wait_settled();

    // Response back-pressure on woken heads while new requests of their slice wait: one header
    // leaves every twelve cycles once the heads are staged.
    for (int slice = 0; slice < 4; slice++) begin
      park_heads(slice, 8, 1'b1, pattern, owner, heads);
      rsp_stall_pct = 100;
      news.delete();
      for (int index = 0; index < 16; index++) news.push_back(new_req(OP_CLEAN_UNIQUE, addr_for_slice(slice), 0, -1, 1'b0, 0, 0));
      tick(40);
      release_acks(owner);
      tick(60);
      rsp_stall_pct = 0;
      rsp_pulse = 12;
      foreach (heads[index]) wait_state(heads[index], S_DONE, 6000);
      foreach (news[index]) wait_decided(news[index], 6000);
      rsp_pulse = 0;
      wait_settled();
    end
  endtask

  task automatic run_csr();
    int          held [$];
    int          parked [$];
    int          id;
    logic [45:0] addr;
    int          counts [4];
    axi_stall_pct = 30;
    for (int round = 0; round < 2; round++) begin
      axi_read(CSR_ID, 32'h4841_0001);
      axi_read(CSR_CTRL, 32'h0000_0100);
      axi_read(CSR_TRK_OCC, 32'd0);
      axi_read(CSR_WQ01, 32'd0);
      axi_read(CSR_WQ23, 32'd0);
      axi_read(CSR_STICKY, 32'd0);
      axi_read(CSR_NACKS, 32'd0);
      axi_read(CSR_DROPS, 32'd0);
      axi_read(12'h003, 32'h4841_0001);
      axi_read(12'h020, 32'd0, 32'hFFFF_FFFF, 2'd2);
      axi_read(12'h7FC, 32'd0, 32'hFFFF_FFFF, 2'd2);
      axi_read(12'hFFC, 32'd0, 32'hFFFF_FFFF, 2'd2);

      // control register strobes
      for (int order = 0; order < 3; order++) begin
        axi_write(CSR_CTRL, 32'hFFFF_FFFF, 4'b0001, 2'd0, order);
        axi_read(CSR_CTRL, 32'h0000_0107);
        axi_write(CSR_CTRL, 32'h0000_0000, 4'b0010, 2'd0, order);
        axi_read(CSR_CTRL, 32'h0000_0007);
        axi_write(CSR_CTRL, 32'hFFFF_FFFF, 4'b1100, 2'd0, order);
        axi_read(CSR_CTRL, 32'h0000_0007);
        axi_write(12'h006, 32'h0000_0102, 4'b1111, 2'd0, order);
        axi_read(CSR_CTRL, 32'h0000_0102);
        axi_write(12'h024, 32'h0000_0000, 4'b1111, 2'd2, order);
        axi_write(12'hFF0, 32'h0000_0000, 4'b1111, 2'd2, order);
        axi_read(CSR_CTRL, 32'h0000_0102);
        axi_write(CSR_ID, 32'h0, 4'b1111, 2'd0, order);
        axi_read(CSR_ID, 32'h4841_0001);
        axi_write(CSR_CTRL, 32'h0000_0100, 4'b1111, 2'd0, order);
      end
      axi_write(CSR_DROPS, 32'hFFFF_FFFF, 4'b1111);
      axi_write(CSR_NACKS, 32'hFFFF_FFFF, 4'b1111);
      axi_read(CSR_DROPS, 32'd0);
      axi_read(CSR_NACKS, 32'd0);

      // occupancy with held transactions and parked requests
      counts = '{3, 5, 1, 7};
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < counts[slice]; index++) held.push_back(new_req(random_word() % 3, addr_for_slice(slice), 1, -1, 1'b1, 0, 0));
      end
      addr = txn[held[4]].addr;
      for (int index = 0; index < 4; index++) parked.push_back(new_req(OP_READ_SHARED, addr, 0, -1, 1'b0, 0, 0));
      addr = txn[held[10]].addr;
      for (int index = 0; index < 2; index++) parked.push_back(new_req(OP_CLEAN_UNIQUE, addr, 0, -1, 1'b0, 0, 0));
      wait_decided(parked[5]);
      tick(10);
      axi_read(CSR_TRK_OCC, {8'd7, 8'd1, 8'd5, 8'd3});
      axi_read(CSR_WQ01, {16'd9, 16'd3});
      axi_read(CSR_WQ23, {16'd9, 16'd1});

      // NACKs with room in the tracker leave STICKY clear
      for (int slice = 0; slice < 4; slice++) begin
        one_request(OP_READ_SHARED, addr_for_slice(slice), 0, -1, 1'b0, BAD_PARITY_LOW, id);
      end
      tick(10);
      axi_read(CSR_STICKY, 32'h0000_0000);
      axi_read(CSR_NACKS, 32'd4);

      // tracker full in slice 2 sets STICKY, written one to clear
      for (int index = counts[2]; index < ENTRIES; index++) held.push_back(new_req(OP_CLEAN_UNIQUE, addr_for_slice(2), 1, -1, 1'b1, 0, 0));
      one_request(OP_READ_SHARED, addr_for_slice(2), 0, -1, 1'b0, 0, id);
      check(txn[id].state == S_NACKED, "request to a full tracker not NACKed");
      tick(10);
      axi_read(CSR_TRK_OCC, {8'd7, 8'(ENTRIES), 8'd5, 8'd3});
      axi_read(CSR_STICKY, 32'h0000_0004);
      axi_read(CSR_NACKS, 32'd5);

      // writes to other addresses leave STICKY set
      axi_write(CSR_NACKS, 32'hFFFF_FFFF, 4'b1111);
      axi_write(12'h034, 32'hFFFF_FFFF, 4'b1111, 2'd2);
      axi_read(CSR_STICKY, 32'h0000_0004);
      axi_write(CSR_STICKY, 32'h0000_0004, 4'b0000);
      axi_read(CSR_STICKY, 32'h0000_0004);
      axi_write(CSR_STICKY, 32'hFFFF_FFFB, 4'b1111);
      axi_read(CSR_STICKY, 32'h0000_0004);
      axi_write(CSR_STICKY, 32'h0000_0004, 4'b0001);
      axi_read(CSR_STICKY, 32'h0000_0000);
      axi_write(CSR_STICKY, 32'hFFFF_FFFF, 4'b1111);
      axi_read(CSR_STICKY, 32'h0000_0000);

      foreach (held[index]) release_acks(held[index]);
      held.delete();
      parked.delete();
      wait_settled();
      check_idle_csrs();
      axi_write(CSR_CTRL, 32'h0000_0003, 4'b0001);
      void'(new_req(OP_READ_SHARED, addr_for_slice(0), 0, -1, 1'b0, 0, 0));
      tick(3);
      do_reset(8 + round, round % 2 == 0, 1'b1);
    end
  endtask

  initial begin
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    log_on = $test$plusargs("log");
    if ($value$plusargs("scan_en_pulse=%d", scan_en_pulse)) begin
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    for (int line = 0; line < 128; line++) tag_read[line] = -1;
    for (int slice = 0; slice < 4; slice++) wake_seen[slice] = -1000;
    for (int cause = 0; cause < 8; cause++) cause_seen[cause] = 0;
    for (int kind = 0; kind < 4; kind++) kind_seen[kind] = 0;
    csr_phase = $test$plusargs("phase") ? 1'b1 : 1'b0;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    rst_fall_edge = 3;
    repeat (2) @(posedge clk);
    do_reset(10, seed % 2, 1'b0);
    tick(4);
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "conflict": run_conflict();
      "nack": run_nack();
      "stall": run_stall();
      "random": run_random();
      "reset": run_reset();
      "csr": run_csr();
      "wake_fields": run_wake_fields();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_settled(20000);
    check_idle_csrs();
    prune();
    foreach (live[index]) begin
      check(is_final(live[index]), $sformatf("request %0d left in state %0d", live[index], txn[live[index]].state));
    end
    for (int read = 0; read < read_count; read++) begin
      check(mem_reads[read].stale || mem_reads[read].txn >= 0, $sformatf("memory read %0d of %h served no request", read, mem_reads[read].addr));
    end
    for (int id = 0; id < txn_count; id++) begin
      if (txn[id].state == S_DONE && txn[id].data_op) check(txn[id].read >= 0, $sformatf("request %0d accepted with no memory read", id));
    end
    $display("%0d checks, %0d errors, %0d requests, %0d reads, %0d cycles; kinds accept %0d park %0d nack %0d",
             checks, errors, txn_count, read_count, cycle, kind_seen[0], kind_seen[1], kind_seen[2]);
    $display("stalled cycles: mesh_req %0d mesh_snp %0d mesh_rsp %0d mesh_dat %0d mem_req %0d", stalls_req, stalls_snp, stalls_rsp, stalls_dat, stalls_mrq);
    $display("NACK causes: tracker %0d nodes %0d wq_busy %0d lines %0d malformed %0d conflict %0d",
             cause_seen[1], cause_seen[2], cause_seen[3], cause_seen[4], cause_seen[5], cause_seen[6]);
    if (errors == 0 && checks > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
