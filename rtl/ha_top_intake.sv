module ha_top_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   agent_id,
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [111:0] mesh_req_data,
  output logic [3:0]   req_valid,
  input  logic [3:0]   req_ready,
  output logic [101:0] req_data,
  output logic         req_bad
);

  localparam int WIDTH = 107;
  localparam logic [45:0] EVEN_BITS = {23{2'b01}};
  localparam logic [45:0] ODD_BITS = {23{2'b10}};

  logic [45:0]      address;
  logic [1:0]       slice;
  logic [3:0]       target;
  logic             agent_wrong;
  logic             parity_low_wrong;
  logic             parity_high_wrong;
  logic             reserved_set;
  logic             opcode_reserved;
  logic             malformed;
  logic [WIDTH-1:0] intake_data;
  logic             held_valid;
  logic             held_ready;
  logic [WIDTH-1:0] held_data;
  logic [3:0]       held_target;

  // address hash
  assign address  = mesh_req_data[101:56];
  assign slice[0] = ^(address & EVEN_BITS);
  assign slice[1] = ^(address & ODD_BITS);
  assign target   = 4'b0001 << slice;

  // malformed check
  assign agent_wrong       = mesh_req_data[104:102] != agent_id;
  assign parity_low_wrong  = ^{mesh_req_data[105], mesh_req_data[55:0]};
  assign parity_high_wrong = ^{mesh_req_data[106], mesh_req_data[104:56]};
  assign reserved_set      = |mesh_req_data[111:107];
  assign opcode_reserved   = mesh_req_data[3:0] > 4'd2;
  assign malformed         = agent_wrong || parity_low_wrong || parity_high_wrong || reserved_set || opcode_reserved;

  assign intake_data = {target, malformed, mesh_req_data[101:0]};

  // intake register
  ha_skid #(
    .WIDTH (WIDTH)
  ) u_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mesh_req_valid),
    .in_ready  (mesh_req_ready),
    .in_data   (intake_data),
    .out_valid (held_valid),
    .out_ready (held_ready),
    .out_data  (held_data)
  );

  // route to the target slice
  assign held_target = held_data[106:103];
  assign held_ready  = |(held_target & req_ready);
  assign req_valid   = {4{held_valid}} & held_target;
  assign req_data    = held_data[101:0];
  assign req_bad     = held_data[102];

endmodule
