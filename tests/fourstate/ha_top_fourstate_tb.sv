`timescale 1ns/1ps

module ha_top_fourstate_tb;

  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 8;
  localparam int PHASE_LIMIT = 500;
  localparam int REQUESTS = 8;
  localparam int FIRST_REQUESTS = 6;
  localparam int UNKNOWN_LIMIT = 50;
  localparam realtime DRIVE = 0.1;

  localparam logic [3:0] READ_SHARED = 4'd0;
  localparam logic [3:0] READ_UNIQUE = 4'd1;
  localparam logic [3:0] CLEAN_UNIQUE = 4'd2;

  localparam int IDLE = 0;
  localparam int SENT = 1;
  localparam int PARKED = 2;
  localparam int ACCEPTED = 3;
  localparam int DONE = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_phase = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;
  logic         mesh_req_valid = 1'b0;
  wire          mesh_req_ready;
  logic [111:0] mesh_req_data = 'x;
  logic         mesh_snp_valid = 1'b0;
  wire          mesh_snp_ready;
  logic [10:0]  mesh_snp_hdr = 'x;
  logic [255:0] mesh_snp_data = 'x;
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
  logic [7:0]   mem_dat_tag = 'x;
  logic         mem_dat_beat = 1'bx;
  logic [255:0] mem_dat_data = 'x;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = 'x;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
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

  // clock and csr phase
  // every input changes DRIVE after the rising edge
  always #0.5 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    csr_phase <= #DRIVE !csr_phase;
  end

  // back-pressure patterns
  always @(posedge clk) begin
    mesh_rsp_ready <= #DRIVE (cycle % 7) != 3;
    mesh_dat_ready <= #DRIVE (cycle % 5) != 1;
    mem_req_ready  <= #DRIVE (cycle % 4) != 2;
  end

  // memory epoch bit
  // epoch_q has no reset because it must keep its value across a reset and
  // toggle at each one. it is deposited once here, as silicon powers up
  int epoch_start = -1;

  initial begin
    $timeformat(-9, 1, " ns", 9);
    void'($value$plusargs("epoch=%d", epoch_start));
    if (epoch_start != 0 && epoch_start != 1) begin
      $display("FOURSTATE FAIL no +epoch=0 or +epoch=1 given");
      $fatal(1);
    end
    $display("exception: dut.u_epoch_filter.epoch_q has no reset by design, deposited to %0d at time 0", epoch_start);
    force dut.u_epoch_filter.epoch_q = epoch_start[0];
    #(DRIVE);
    release dut.u_epoch_filter.epoch_q;
  end

  // unknown control outputs
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int errors = 0;

  function automatic void sample(string name, string value);
    bit unknown;
    unknown = 1'b0;
    for (int position = 0; position < value.len(); position++) begin
      if (value[position] == "x" || value[position] == "z") begin
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      unknowns++;
      $display("X at %t: %s = %s", $realtime, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      sample("mesh_req_ready", $sformatf("%b", mesh_req_ready));
      sample("mesh_snp_ready", $sformatf("%b", mesh_snp_ready));
      sample("mesh_rsp_valid", $sformatf("%b", mesh_rsp_valid));
      sample("mesh_dat_valid", $sformatf("%b", mesh_dat_valid));
      sample("mem_req_valid", $sformatf("%b", mem_req_valid));
      sample("axi_awready", $sformatf("%b", axi_awready));
      sample("axi_wready", $sformatf("%b", axi_wready));
      sample("axi_bvalid", $sformatf("%b", axi_bvalid));
      sample("axi_arready", $sformatf("%b", axi_arready));
      sample("axi_rvalid", $sformatf("%b", axi_rvalid));
      sample("scan_out", $sformatf("%b", scan_out));
      if (axi_bvalid === 1'b1) begin
        sample("axi_bresp", $sformatf("%b", axi_bresp));
      end
      if (axi_rvalid === 1'b1) begin
        sample("axi_rresp", $sformatf("%b", axi_rresp));
      end
      if (unknowns >= UNKNOWN_LIMIT) begin
        $display("FOURSTATE FAIL epoch=%0d stopped after %0d unknown samples", epoch_start, unknowns);
        $fatal(1);
      end
    end
  end

  function automatic void error(string text);
    errors++;
    $display("error at %t: %s", $realtime, text);
  endfunction

  // request plan, txn_id is the index
  logic [3:0]  plan_opcode  [REQUESTS];
  logic [45:0] plan_address [REQUESTS];
  int          plan_acks    [REQUESTS];
  bit          plan_forward [REQUESTS];
  bit          plan_corrupt [REQUESTS];
  int          state        [REQUESTS];
  int          beats        [REQUESTS];

  initial begin
    plan_opcode[0] = READ_SHARED;  plan_address[0] = 46'h0040; plan_acks[0] = 1; plan_forward[0] = 1'b0; plan_corrupt[0] = 1'b0;
    plan_opcode[1] = READ_UNIQUE;  plan_address[1] = 46'h0040; plan_acks[1] = 1; plan_forward[1] = 1'b0; plan_corrupt[1] = 1'b0;
    plan_opcode[2] = CLEAN_UNIQUE; plan_address[2] = 46'h0001; plan_acks[2] = 0; plan_forward[2] = 1'b0; plan_corrupt[2] = 1'b0;
    plan_opcode[3] = READ_SHARED;  plan_address[3] = 46'h0002; plan_acks[3] = 2; plan_forward[3] = 1'b1; plan_corrupt[3] = 1'b0;
    plan_opcode[4] = READ_SHARED;  plan_address[4] = 46'h0005; plan_acks[4] = 0; plan_forward[4] = 1'b0; plan_corrupt[4] = 1'b1;
    plan_opcode[5] = READ_UNIQUE;  plan_address[5] = 46'h0003; plan_acks[5] = 0; plan_forward[5] = 1'b0; plan_corrupt[5] = 1'b0;
    plan_opcode[6] = READ_SHARED;  plan_address[6] = 46'h0100; plan_acks[6] = 0; plan_forward[6] = 1'b0; plan_corrupt[6] = 1'b0;
    plan_opcode[7] = READ_SHARED;  plan_address[7] = 46'h0100; plan_acks[7] = 0; plan_forward[7] = 1'b0; plan_corrupt[7] = 1'b0;
    for (int index = 0; index < REQUESTS; index++) begin
      state[index] = IDLE;
      beats[index] = 0;
    end
  end

  function automatic logic [111:0] request_word(int index);
    logic [111:0] word;
    word          = '0;
    word[3:0]     = plan_opcode[index];
    word[14:4]    = 11'h123 + 11'(index);
    word[30:15]   = 16'(index);
    word[35:31]   = 5'(plan_acks[index]);
    word[39:36]   = 4'd5;
    word[55:40]   = 16'h00a5;
    word[101:56]  = plan_address[index];
    word[105]     = ^word[55:0];
    word[106]     = ^word[104:56];
    if (plan_corrupt[index]) begin
      word[105] = !word[105];
    end
    return word;
  endfunction

  // mesh request driver
  int request_queue [$];
  int requests_sent = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (mesh_req_valid && mesh_req_ready === 1'b1) begin
        state[request_queue[0]] = SENT;
        requests_sent++;
        void'(request_queue.pop_front());
      end
      #(DRIVE);
      if (request_queue.size() > 0) begin
        mesh_req_valid = 1'b1;
        mesh_req_data  = request_word(request_queue[0]);
      end else begin
        mesh_req_valid = 1'b0;
        mesh_req_data  = 'x;
      end
    end
  end

  // snoop driver, a forward is two consecutive beats
  logic [10:0]  snoop_hdr_queue  [$];
  logic [255:0] snoop_data_queue [$];
  int           snoops_sent = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (mesh_snp_valid && mesh_snp_ready === 1'b1) begin
        snoops_sent++;
        void'(snoop_hdr_queue.pop_front());
        void'(snoop_data_queue.pop_front());
      end
      #(DRIVE);
      if (snoop_hdr_queue.size() > 0) begin
        mesh_snp_valid = 1'b1;
        mesh_snp_hdr   = snoop_hdr_queue[0];
        mesh_snp_data  = snoop_data_queue[0];
      end else begin
        mesh_snp_valid = 1'b0;
        mesh_snp_hdr   = 'x;
        mesh_snp_data  = 'x;
      end
    end
  end

  // decision headers
  int headers = 0;
  int accepts = 0;
  int parks = 0;
  int nacks = 0;

  always @(posedge clk) begin
    logic [1:0]  kind;
    logic [8:0]  tid;
    logic [15:0] txn;
    if (mesh_rsp_valid === 1'b1 && mesh_rsp_ready) begin
      headers++;
      kind = mesh_rsp_hdr[1:0];
      tid  = mesh_rsp_hdr[13:5];
      txn  = mesh_rsp_hdr[40:25];
      if ($isunknown(mesh_rsp_hdr) || txn >= REQUESTS) begin
        error($sformatf("decision header %h names no request", mesh_rsp_hdr));
      end else if (kind == 2'd0) begin
        accepts++;
        state[txn] = ACCEPTED;
        for (int ack = 0; ack < plan_acks[txn]; ack++) begin
          if (plan_forward[txn] && ack == plan_acks[txn] - 1) begin
            snoop_hdr_queue.push_back({1'b0, 1'b1, tid});
            snoop_data_queue.push_back({8{32'h0f0f_0000 + 32'(txn)}});
            snoop_hdr_queue.push_back({1'b1, 1'b1, tid});
            snoop_data_queue.push_back({8{32'hf0f0_0000 + 32'(txn)}});
          end else begin
            snoop_hdr_queue.push_back({1'b0, 1'b0, tid});
            snoop_data_queue.push_back('0);
          end
        end
      end else if (kind == 2'd1) begin
        parks++;
        state[txn] = PARKED;
      end else if (kind == 2'd2) begin
        nacks++;
        state[txn] = DONE;
      end else begin
        error($sformatf("decision header %h has a reserved kind", mesh_rsp_hdr));
      end
    end
  end

  // data responses
  int data_transfers = 0;

  always @(posedge clk) begin
    logic [15:0] txn;
    if (mesh_dat_valid === 1'b1 && mesh_dat_ready) begin
      data_transfers++;
      txn = mesh_dat_hdr[35:20];
      if ($isunknown(mesh_dat_hdr) || txn >= REQUESTS) begin
        error($sformatf("data header %h names no request", mesh_dat_hdr));
      end else begin
        beats[txn]++;
        if (mesh_dat_hdr[38] || beats[txn] == 2) begin
          state[txn] = DONE;
        end
      end
    end
  end

  // memory beats, beat 1 first
  // a read issued while hold_memory is set is answered after the next reset
  logic [7:0] memory_tag_queue  [$];
  bit         memory_beat_queue [$];
  int         memory_due_queue  [$];
  bit         hold_memory = 1'b0;
  logic [7:0] held_tag;
  logic [7:0] last_tag;
  int         memory_reads = 0;

  always @(posedge clk) begin
    if (mem_req_valid === 1'b1 && mem_req_ready) begin
      memory_reads++;
      last_tag = mem_req_tag;
      if (hold_memory) begin
        held_tag = mem_req_tag;
      end else begin
        memory_tag_queue.push_back(mem_req_tag);
        memory_beat_queue.push_back(1'b1);
        memory_due_queue.push_back(cycle + 6);
        memory_tag_queue.push_back(mem_req_tag);
        memory_beat_queue.push_back(1'b0);
        memory_due_queue.push_back(cycle + 8);
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE);
      if (memory_due_queue.size() > 0 && memory_due_queue[0] <= cycle) begin
        mem_dat_valid = 1'b1;
        mem_dat_tag   = memory_tag_queue.pop_front();
        mem_dat_beat  = memory_beat_queue.pop_front();
        mem_dat_data  = {8{24'hbeef00, mem_dat_tag}};
        void'(memory_due_queue.pop_front());
      end else begin
        mem_dat_valid = 1'b0;
        mem_dat_tag   = 'x;
        mem_dat_beat  = 1'bx;
        mem_dat_data  = 'x;
      end
    end
  end

  // axi4-lite, transfers on the clk edges after csr_phase was high
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    address_done  = 1'b0;
    data_done     = 1'b0;
    response_done = 1'b0;
    axi_awvalid   = 1'b1;
    axi_awaddr    = address;
    axi_wvalid    = 1'b1;
    axi_wdata     = data;
    axi_wstrb     = 4'hf;
    while (!response_done) begin
      @(posedge clk);
      if (csr_phase) begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          address_done = 1'b1;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          data_done = 1'b1;
        end
        if (axi_bvalid === 1'b1 && axi_bready) begin
          response      = axi_bresp;
          response_done = 1'b1;
        end
      end
      #(DRIVE);
      if (address_done) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = 'x;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit response_done;
    response_done = 1'b0;
    axi_arvalid   = 1'b1;
    axi_araddr    = address;
    while (!response_done) begin
      @(posedge clk);
      if (csr_phase) begin
        if (axi_arvalid && axi_arready === 1'b1) begin
          #(DRIVE);
          axi_arvalid = 1'b0;
          axi_araddr  = 'x;
        end else if (axi_rvalid === 1'b1 && axi_rready) begin
          data          = axi_rdata;
          response      = axi_rresp;
          response_done = 1'b1;
        end
      end
    end
  endtask

  task automatic wait_done(int first, int last, string phase);
    int waited;
    bit pending;
    waited  = 0;
    pending = 1'b1;
    while (pending && waited < PHASE_LIMIT) begin
      @(posedge clk);
      waited++;
      pending = 1'b0;
      for (int index = first; index <= last; index++) begin
        if (state[index] != DONE) begin
          pending = 1'b1;
        end
      end
    end
    if (pending) begin
      for (int index = first; index <= last; index++) begin
        if (state[index] != DONE) begin
          error($sformatf("%s: request %0d not complete (state %0d, %0d data transfers)", phase, index, state[index], beats[index]));
        end
      end
    end
  endtask

  task automatic reset_agent();
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    $display("reset released at %t", $realtime);
  endtask

  // sequence
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("check starts at %t, reset low since 0 ns", $realtime);
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    $display("reset released at %t", $realtime);

    // traffic and one register write and read, from the first cycle
    for (int index = 0; index < FIRST_REQUESTS; index++) begin
      request_queue.push_back(index);
    end
    axi_write(12'h004, 32'h0000_0100, write_response);
    if (write_response !== 2'b00) begin
      error($sformatf("CTRL write response %b", write_response));
    end
    axi_read(12'h000, read_data, read_response);
    if (read_data !== 32'h4841_0001 || read_response !== 2'b00) begin
      error($sformatf("ID read %h response %b", read_data, read_response));
    end
    wait_done(0, FIRST_REQUESTS - 1, "first traffic");

    // a read left outstanding across a reset, its beats come back stale
    hold_memory = 1'b1;
    request_queue.push_back(FIRST_REQUESTS);
    wait (state[FIRST_REQUESTS] == ACCEPTED && !$isunknown(held_tag));
    reset_agent();
    hold_memory = 1'b0;
    repeat (4) @(posedge clk);
    memory_tag_queue.push_back(held_tag);
    memory_beat_queue.push_back(1'b0);
    memory_due_queue.push_back(cycle);
    memory_tag_queue.push_back(held_tag);
    memory_beat_queue.push_back(1'b1);
    memory_due_queue.push_back(cycle);
    repeat (8) @(posedge clk);
    request_queue.push_back(FIRST_REQUESTS + 1);
    wait_done(FIRST_REQUESTS + 1, FIRST_REQUESTS + 1, "after reset");
    if (last_tag[7] === held_tag[7]) begin
      error($sformatf("memory tag epoch %b did not change across the reset", last_tag[7]));
    end
    axi_read(12'h01c, read_data, read_response);
    if (read_data !== 32'd2 || read_response !== 2'b00) begin
      error($sformatf("DROP_COUNT read %0d response %b, expected 2 stale beats", read_data, read_response));
    end

    // idle after the traffic
    repeat (20) @(posedge clk);
    $display("epoch in memory tags: %b before the second reset, %b after it", held_tag[7], last_tag[7]);
    $display("traffic: %0d requests, %0d headers (%0d accept, %0d park, %0d nack), %0d snoop transfers, %0d memory reads, %0d data transfers",
             requests_sent, headers, accepts, parks, nacks, snoops_sent, memory_reads, data_transfers);
    $display("checked %0d cycles, %0d unknown control outputs, %0d errors", samples, unknowns, errors);
    if (unknowns == 0 && errors == 0) begin
      $display("FOURSTATE PASS epoch=%0d", epoch_start);
      $finish;
    end
    $display("FOURSTATE FAIL epoch=%0d", epoch_start);
    $fatal(1);
  end

  // overall limit
  initial begin
    #(4 * PHASE_LIMIT);
    $display("FOURSTATE FAIL epoch=%0d time limit reached", epoch_start);
    $fatal(1);
  end

endmodule
