module ha_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       order_rst_n,
  output logic       core_rst_n,
  output logic       csr_rst_n
);

  logic       sync_rst_n;
  logic [3:0] slice_copy_n;
  logic       order_copy_n;
  logic       core_copy_n;
  logic       csr_copy_n;

  // only asynchronous input of the agent
  ha_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  // one registered copy per destination, each placed near it. the keep on
  // every procedure stops synthesis from merging the copies into one flop
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      slice_copy_n[slice] <= sync_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    order_copy_n <= sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    core_copy_n <= sync_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    csr_copy_n <= sync_rst_n;
  end

  assign slice_rst_n = slice_copy_n;
  assign order_rst_n = order_copy_n;
  assign core_rst_n  = core_copy_n;
  assign csr_rst_n   = csr_copy_n;

endmodule
