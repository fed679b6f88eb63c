module ha_csr_status (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][5:0] sts_trk_occ,
  input  logic [3:0]      sts_trk_full,
  input  logic [3:0][8:0] sts_wq_occ,
  input  logic [3:0]      sts_wq_full,
  input  logic [3:0]      sts_nack,
  input  logic            drop,
  input  logic            snoop_drop,
  output logic [3:0][5:0] trk_occ,
  output logic [3:0][8:0] wq_occ,
  output logic [3:0]      trk_full_nack,
  output logic [31:0]     nack_count,
  output logic [31:0]     drop_count
);

  logic [3:0][5:0] trk_occ_q;
  logic [3:0][8:0] wq_occ_q;
  logic [3:0]      trk_full_q;
  logic [3:0]      nack_q;
  logic [3:0]      trk_event;
  logic [3:0]      trk_event_q;
  logic [3:0]      trk_hold_q;
  logic [2:0]      nack_sum;
  logic [31:0]     nack_count_q;
  logic [31:0]     drop_count_q;

  // the late change sets its sticky bits from these, so they stay in the
  // netlist although nothing reads them yet
  (* keep *) logic [3:0] wq_full_q;
  (* keep *) logic [3:0] wq_event_q;
  (* keep *) logic [3:0] wq_hold_q;

  // occupancy
  always_ff @(posedge clk) begin
    trk_occ_q <= sts_trk_occ;
    wq_occ_q  <= sts_wq_occ;
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_full_q <= 4'b0000;
      wq_full_q  <= 4'b0000;
      nack_q     <= 4'b0000;
    end else begin
      trk_full_q <= sts_trk_full;
      wq_full_q  <= sts_wq_full;
      nack_q     <= sts_nack;
    end
  end

  // held two core cycles so that every csr edge sees each event
  assign trk_event = trk_full_q & nack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_event_q <= 4'b0000;
      trk_hold_q  <= 4'b0000;
      wq_event_q  <= 4'b0000;
      wq_hold_q   <= 4'b0000;
    end else begin
      trk_event_q <= trk_event;
      trk_hold_q  <= trk_event | trk_event_q;
      wq_event_q  <= wq_full_q & nack_q;
      wq_hold_q   <= (wq_full_q & nack_q) | wq_event_q;
    end
  end

  // counters
  assign nack_sum = 3'(nack_q[0]) + 3'(nack_q[1]) + 3'(nack_q[2]) + 3'(nack_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_count_q <= '0;
      drop_count_q <= '0;
    end else begin
      nack_count_q <= nack_count_q + 32'(nack_sum);
      drop_count_q <= drop_count_q + 32'(drop) + 32'(snoop_drop);
    end
  end

  assign trk_occ       = trk_occ_q;
  assign wq_occ        = wq_occ_q;
  assign trk_full_nack = trk_hold_q;
  assign nack_count    = nack_count_q;
  assign drop_count    = drop_count_q;

endmodule
