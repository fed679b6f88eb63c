module ha_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             take;
  logic             drain;

  assign take      = in_valid && ready_q;
  assign drain     = !main_valid || out_ready;
  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // valid flags and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else if (drain) begin
      main_valid  <= spare_valid || take;
      spare_valid <= 1'b0;
      ready_q     <= 1'b1;
    end else if (take) begin
      spare_valid <= 1'b1;
      ready_q     <= 1'b0;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (drain) begin
      if (spare_valid) begin
        main_data <= spare_data;
      end else if (take) begin
        main_data <= in_data;
      end
    end
    if (!drain && take) begin
      spare_data <= in_data;
    end
  end

endmodule
