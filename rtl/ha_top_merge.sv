module ha_top_merge #(
  parameter int WIDTH       = 38,
  parameter bit OUTPUT_SKID = 1'b0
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
  logic [1:0]            advance;
  logic [3:0]            hold_next;
  logic [WIDTH-1:0]      grant_data;
  logic [1:0]            grant_source;

  assign take      = in_valid & ready_q;
  assign candidate = hold_valid | take;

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

  // output stage. the register keeps the round robin exact at the port,
  // but out_ready then reaches the merge state. the skid picks the next
  // source before out_ready is known, so out_ready drives only its enables
  if (OUTPUT_SKID) begin : g_skid
    ha_skid #(
      .WIDTH (WIDTH + 2)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (|candidate),
      .in_ready  (out_free),
      .in_data   ({grant_source, grant_data}),
      .out_valid (out_valid_q),
      .out_ready (out_ready),
      .out_data  ({out_source_q, out_data_q})
    );
  end else begin : g_register
    assign out_free = !out_valid_q || out_ready;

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
  end

  // out_free only selects between next states computed without it, to keep
  // the ready input short
  assign advance   = |candidate ? grant_source + 2'd1 : first_q;
  assign hold_next = out_free ? candidate & ~grant : candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 2'd0;
    end else if (out_free) begin
      first_q <= advance;
    end
  end

  // one held header per source, ready registered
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
