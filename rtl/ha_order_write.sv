module ha_order_write (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    fwd_valid,
  output logic [3:0]    fwd_ready,
  input  logic [19:0]   fwd_line,
  input  logic [3:0]    fwd_beat,
  input  logic [1023:0] fwd_data,
  input  logic          mdat_valid,
  input  logic [6:0]    mdat_line,
  input  logic          mdat_beat,
  input  logic [255:0]  mdat_data,
  input  logic          mem_blocked,
  output logic          mem_seen_valid,
  output logic [6:0]    mem_seen_line,
  output logic          mem_seen_beat,
  output logic [3:0]    fwd_written,
  output logic [19:0]   fwd_written_index,
  output logic [3:0]    waiting_valid,
  output logic [19:0]   waiting_line,
  output logic [3:0]    offered_valid,
  output logic [19:0]   offered_line,
  output logic [1:0]    bank_write_enable,
  output logic [13:0]   bank_write_address,
  output logic [511:0]  bank_write_data
);

  logic          mem_valid_q;
  logic [6:0]    mem_line_q;
  logic          mem_beat_q;
  logic [255:0]  mem_data_q;
  logic          mem_clk;
  logic [3:0]    head_valid;
  logic [3:0]    head_ready;
  logic [19:0]   head_index;
  logic [3:0]    head_beat;
  logic [1023:0] head_data;
  logic [7:0]    grant;

  // memory beat register
  ha_clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (mdat_valid),
    .test_enable (scan_en),
    .gated_clk   (mem_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid_q <= 1'b0;
    end else begin
      mem_valid_q <= mdat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mdat_valid) begin
      mem_line_q <= mdat_line;
      mem_beat_q <= mdat_beat;
    end
  end

  always_ff @(posedge mem_clk) begin
    mem_data_q <= mdat_data;
  end

  // forward skid buffers
  for (genvar slice = 0; slice < 4; slice++) begin : g_skid
    ha_skid #(
      .WIDTH (262)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (fwd_valid[slice]),
      .in_ready  (fwd_ready[slice]),
      .in_data   ({fwd_line[slice*5 +: 5], fwd_beat[slice], fwd_data[slice*256 +: 256]}),
      .out_valid (head_valid[slice]),
      .out_ready (head_ready[slice]),
      .out_data  ({head_index[slice*5 +: 5], head_beat[slice], head_data[slice*256 +: 256]})
    );
  end

  // bank write arbitration and port
  // A memory beat takes its bank even when the line is blocked, so that the
  // forward grant does not wait for the line-state lookup.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         mem_here;
    logic [3:0]   request;
    logic [3:0]   bank_grant;
    logic [1:0]   grant_slice;
    logic         grant_any;
    logic [1:0]   pointer;
    logic [1:0]   candidate;
    logic [255:0] word;

    assign mem_here = mem_valid_q && (mem_beat_q == bank[0]);
    assign request  = head_valid & (bank[0] ? head_beat : ~head_beat) & {4{!mem_here}};

    always_comb begin
      bank_grant  = '0;
      grant_slice = '0;
      grant_any   = 1'b0;
      candidate   = '0;
      for (int offset = 0; offset < 4; offset++) begin
        candidate = pointer + offset[1:0];
        if (!grant_any && request[candidate]) begin
          bank_grant[candidate] = 1'b1;
          grant_slice           = candidate;
          grant_any             = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (grant_any) begin
        pointer <= grant_slice + 2'd1;
      end
    end

    always_comb begin
      word = {256{mem_here}} & mem_data_q;
      for (int slice = 0; slice < 4; slice++) begin
        word = word | ({256{bank_grant[slice]}} & head_data[slice*256 +: 256]);
      end
    end

    assign bank_write_enable[bank]          = (mem_here && !mem_blocked) || grant_any;
    assign bank_write_address[bank*7 +: 7]  = mem_here ? mem_line_q : {grant_slice, head_index[grant_slice*5 +: 5]};
    assign bank_write_data[bank*256 +: 256] = word;
    assign grant[bank*4 +: 4]               = bank_grant;
  end

  assign head_ready = grant[3:0] | grant[7:4];

  // arrival events
  assign mem_seen_valid    = mem_valid_q;
  assign mem_seen_line     = mem_line_q;
  assign mem_seen_beat     = mem_beat_q;
  assign fwd_written       = head_ready;
  assign fwd_written_index = head_index;

  // lines of forward beats not yet written
  assign waiting_valid = head_valid;
  assign waiting_line  = head_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_valid <= '0;
    end else begin
      offered_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    offered_line <= fwd_line;
  end

endmodule
