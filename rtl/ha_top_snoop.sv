module ha_top_snoop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         epoch,
  input  logic         mesh_snp_valid,
  output logic         mesh_snp_ready,
  input  logic [10:0]  mesh_snp_hdr,
  input  logic [255:0] mesh_snp_data,
  output logic [3:0]   snp_valid,
  input  logic [3:0]   snp_ready,
  output logic [7:0]   snp_hdr,
  output logic [255:0] snp_data,
  output logic         drop
);

  localparam int WIDTH = 269;

  logic             stale;
  logic [3:0]       target;
  logic [7:0]       slice_hdr;
  logic [WIDTH-1:0] snoop_data;
  logic             held_valid;
  logic             held_ready;
  logic [WIDTH-1:0] held_data;
  logic             held_stale;
  logic [3:0]       held_target;
  logic             drop_q;

  // a transfer from before the last reset names no slice and is dropped
  assign stale      = mesh_snp_hdr[8] != epoch;
  assign target     = {4{!stale}} & (4'b0001 << mesh_snp_hdr[7:6]);

  // tracker id {epoch, slice, entry} becomes {beat, fwd, entry}
  assign slice_hdr  = {mesh_snp_hdr[10], mesh_snp_hdr[9], mesh_snp_hdr[5:0]};
  assign snoop_data = {stale, target, slice_hdr, mesh_snp_data};

  // snoop register
  ha_skid #(
    .WIDTH (WIDTH)
  ) u_snoop (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mesh_snp_valid),
    .in_ready  (mesh_snp_ready),
    .in_data   (snoop_data),
    .out_valid (held_valid),
    .out_ready (held_ready),
    .out_data  (held_data)
  );

  // route to the slice named by the tracker id
  assign held_stale  = held_data[268];
  assign held_target = held_data[267:264];
  assign held_ready  = held_stale || |(held_target & snp_ready);
  assign snp_valid   = {4{held_valid}} & held_target;
  assign snp_hdr     = held_data[263:256];
  assign snp_data    = held_data[255:0];

  // one pulse for every dropped transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= held_valid && held_stale;
    end
  end

  assign drop = drop_q;

endmodule
