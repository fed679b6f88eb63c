module ha_top_epoch_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [6:0]   issue_line,
  output logic         epoch,
  input  logic         mem_dat_valid,
  input  logic [7:0]   mem_dat_tag,
  input  logic         mem_dat_beat,
  input  logic [255:0] mem_dat_data,
  output logic         mdat_valid,
  output logic [6:0]   mdat_line,
  output logic         mdat_beat,
  output logic [255:0] mdat_data,
  output logic         drop
);

  logic         reset_previous_n;
  logic         epoch_q;
  logic         issue_q;
  logic [6:0]   issue_line_q;
  logic         beat_valid_q;
  logic [7:0]   beat_tag_q;
  logic         beat_number_q;
  logic [255:0] beat_data_q;
  logic [127:0] outstanding;
  logic [127:0] received_first;
  logic [127:0] received_second;
  logic [6:0]   line;
  logic         epoch_match;
  logic         line_outstanding;
  logic         beat_received;
  logic         pass;
  logic [127:0] line_select;
  logic [127:0] line_issue;
  logic [127:0] take_first;
  logic [127:0] take_second;
  logic [127:0] complete;
  logic         mdat_valid_q;
  logic         drop_q;
  logic         mdat_clk;
  logic [6:0]   mdat_line_q;
  logic         mdat_beat_q;
  logic [255:0] mdat_data_q;

  // epoch toggles at every reset assertion and is never reset, so reads
  // issued before a reset can be told from those issued after it
  always_ff @(posedge clk) begin
    reset_previous_n <= rst_n;
    if (reset_previous_n && !rst_n) begin
      epoch_q <= !epoch_q;
    end
  end

  // issued read, one cycle after the mem_req transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      issue_line_q <= issue_line;
    end
  end

  // memory beat input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= mem_dat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_dat_valid) begin
      beat_tag_q    <= mem_dat_tag;
      beat_number_q <= mem_dat_beat;
      beat_data_q   <= mem_dat_data;
    end
  end

  // drop decision
  assign line             = beat_tag_q[6:0];
  assign epoch_match      = beat_tag_q[7] == epoch_q;
  assign line_outstanding = outstanding[line];
  assign beat_received    = beat_number_q ? received_second[line] : received_first[line];
  assign pass             = beat_valid_q && epoch_match && line_outstanding && !beat_received;

  // per-line flags, each updated from its own state
  for (genvar index = 0; index < 128; index++) begin : g_line
    assign line_select[index] = beat_valid_q && epoch_match && line == 7'(index);
    assign line_issue[index]  = issue_q && issue_line_q == 7'(index);
  end

  assign take_first  = line_select & outstanding & ~received_first & {128{!beat_number_q}};
  assign take_second = line_select & outstanding & ~received_second & {128{beat_number_q}};
  assign complete    = (take_first & received_second) | (take_second & received_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding     <= '0;
      received_first  <= '0;
      received_second <= '0;
    end else begin
      outstanding     <= line_issue | (outstanding & ~complete);
      received_first  <= ~line_issue & ~complete & (received_first | take_first);
      received_second <= ~line_issue & ~complete & (received_second | take_second);
    end
  end

  // filtered beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdat_valid_q <= 1'b0;
      drop_q       <= 1'b0;
    end else begin
      mdat_valid_q <= pass;
      drop_q       <= beat_valid_q && !pass;
    end
  end

  ha_clock_gate u_mdat_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gated_clk   (mdat_clk)
  );

  always_ff @(posedge mdat_clk) begin
    mdat_line_q <= line;
    mdat_beat_q <= beat_number_q;
    mdat_data_q <= beat_data_q;
  end

  assign epoch      = epoch_q;
  assign mdat_valid = mdat_valid_q;
  assign mdat_line  = mdat_line_q;
  assign mdat_beat  = mdat_beat_q;
  assign mdat_data  = mdat_data_q;
  assign drop       = drop_q;

endmodule
