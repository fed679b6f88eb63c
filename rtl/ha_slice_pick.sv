module ha_slice_pick #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WIDTH-1:0]      free,
  input  logic                  consume,
  input  logic                  offer_valid,
  input  logic [INDEX_BITS-1:0] offer,
  output logic [WIDTH-1:0]      taken_onehot,
  output logic [INDEX_BITS-1:0] pick,
  output logic                  pick_valid
);

  logic                  first_found;
  logic [INDEX_BITS-1:0] first_index;
  logic                  second_found;
  logic [INDEX_BITS-1:0] second_index;
  logic                  taken_valid;
  logic [INDEX_BITS-1:0] taken;

  // what a consume takes: the pick, or with no pick the free bit offered in its place
  assign taken_valid = pick_valid || offer_valid;
  assign taken       = pick_valid ? pick : offer;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_decode
    assign taken_onehot[bit_index] = taken_valid && taken == INDEX_BITS'(bit_index);
  end

  ha_slice_lowest #(
    .WIDTH      (WIDTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_first (
    .candidates (free),
    .found      (first_found),
    .index      (first_index)
  );

  // second choice for the cycle in which the current pick is taken
  ha_slice_lowest #(
    .WIDTH      (WIDTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_second (
    .candidates (free & ~taken_onehot),
    .found      (second_found),
    .index      (second_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (consume) begin
      pick_valid <= second_found;
    end else begin
      pick_valid <= first_found;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      pick <= second_index;
    end else begin
      pick <= first_index;
    end
  end

endmodule
