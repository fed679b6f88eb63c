module ha_slice_pool #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  consume,
  input  logic                  offer_valid,
  input  logic [INDEX_BITS-1:0] offer,
  input  logic [WIDTH-1:0]      release_mask,
  output logic [INDEX_BITS-1:0] pick,
  output logic                  pick_valid
);

  logic [WIDTH-1:0] free;
  logic [WIDTH-1:0] taken_onehot;

  ha_slice_pick #(
    .WIDTH      (WIDTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .free         (free),
    .consume      (consume),
    .offer_valid  (offer_valid),
    .offer        (offer),
    .taken_onehot (taken_onehot),
    .pick         (pick),
    .pick_valid   (pick_valid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~({WIDTH{consume}} & taken_onehot)) | release_mask;
    end
  end

endmodule
