module ha_slice_pool #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  consume,
  input  logic [WIDTH-1:0]      release_mask,
  output logic [INDEX_BITS-1:0] pick,
  output logic                  pick_valid
);

  logic [WIDTH-1:0] free;
  logic [WIDTH-1:0] pick_onehot;

  ha_slice_pick #(
    .WIDTH      (WIDTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .free        (free),
    .consume     (consume),
    .pick        (pick),
    .pick_onehot (pick_onehot),
    .pick_valid  (pick_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~({WIDTH{consume}} & pick_onehot)) | release_mask;
    end
  end

endmodule
