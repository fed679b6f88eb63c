module ha_top_merge #(
  parameter int WIDTH = 38
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            in_valid,
  output logic [3:0]            in_ready,
  input  logic [3:0][WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data,
  output logic [1:0]            out_source
);

  logic [3:0]            ready_q;
  logic [3:0]            hold_valid;
  logic [3:0][WIDTH-1:0] hold_data;
  logic                  out_valid_q;
  logic [WIDTH-1:0]      out_data_q;
  logic [1:0]            out_source_q;
  logic [1:0]            first_q;
  logic [3:0]            take;
  logic [3:0]            candidate;
  logic [3:0]            grant;
  logic [3:0]            direct;
  logic [3:0]            held;
  logic                  out_free;
  logic [3:0]            leave;
  logic [3:0]            hold_next;
  logic [WIDTH-1:0]      grant_data;
  logic [1:0]            grant_source;

  assign take      = in_valid & ready_q;
  assign candidate = hold_valid | take;
  assign out_free  = !out_valid_q || out_ready;

  // round robin from first_q
  always_comb begin
    grant = 4'b0000;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidate[2'(first_q + 2'(offset))]) begin
        grant = 4'b0001 << (first_q + 2'(offset));
      end
    end
  end

  // a held header is older than the one on its input
  assign held   = grant & hold_valid;
  assign direct = grant & ~hold_valid;

  always_comb begin
    grant_data = '0;
    for (int source = 0; source < 4; source++) begin
      grant_data = grant_data | ({WIDTH{held[source]}} & hold_data[source]) | ({WIDTH{direct[source]}} & in_data[source]);
    end
  end

  assign grant_source = {grant[3] || grant[2], grant[3] || grant[1]};

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= |candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q   <= grant_data;
      out_source_q <= grant_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 2'd0;
    end else if (out_free && |candidate) begin
      first_q <= grant_source + 2'd1;
    end
  end

  // one held header per source, ready registered
  assign leave     = grant & {4{out_free}};
  assign hold_next = candidate & ~leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 4'b0000;
      ready_q    <= 4'b0000;
    end else begin
      hold_valid <= hold_next;
      ready_q    <= ~hold_next;
    end
  end

  for (genvar source = 0; source < 4; source++) begin : g_hold
    always_ff @(posedge clk) begin
      if (take[source]) begin
        hold_data[source] <= in_data[source];
      end
    end
  end

  assign in_ready   = ready_q;
  assign out_valid  = out_valid_q;
  assign out_data   = out_data_q;
  assign out_source = out_source_q;

endmodule
