module ha_order_lines (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_seen_valid,
  input  logic [6:0]  mem_seen_line,
  input  logic        mem_seen_beat,
  output logic        mem_blocked,
  input  logic [3:0]  fwd_written,
  input  logic [19:0] fwd_written_index,
  input  logic        read_done_valid,
  input  logic [6:0]  read_done_line,
  output logic [3:0]  ord_mem_valid,
  output logic [19:0] ord_mem_line,
  output logic [3:0]  ord_free_valid,
  output logic [19:0] ord_free_line
);

  logic [127:0] mem_first;
  logic [127:0] mem_second;
  logic [127:0] forwarded;
  logic [127:0] read_done;
  logic [127:0] pending;
  logic [3:0]   free_found;
  logic [19:0]  free_index;
  logic         mem_complete;

  // per-line state
  for (genvar line = 0; line < 128; line++) begin : g_line
    localparam int SLICE = line / 32;
    localparam int INDEX = line % 32;

    logic mem_hit;
    logic fwd_hit;
    logic read_hit;
    logic free_hit;

    assign mem_hit  = mem_seen_valid && (mem_seen_line == line[6:0]);
    assign fwd_hit  = fwd_written[SLICE] && (fwd_written_index[SLICE*5 +: 5] == INDEX[4:0]);
    assign read_hit = read_done_valid && (read_done_line == line[6:0]);
    assign free_hit = free_found[SLICE] && (free_index[SLICE*5 +: 5] == INDEX[4:0]);

    always_ff @(posedge clk) begin
      if (!rst_n || free_hit) begin
        mem_first[line]  <= 1'b0;
        mem_second[line] <= 1'b0;
        forwarded[line]  <= 1'b0;
        read_done[line]  <= 1'b0;
      end else begin
        if (mem_hit && !mem_seen_beat) begin
          mem_first[line] <= 1'b1;
        end
        if (mem_hit && mem_seen_beat) begin
          mem_second[line] <= 1'b1;
        end
        if (fwd_hit) begin
          forwarded[line] <= 1'b1;
        end
        if (read_hit) begin
          read_done[line] <= 1'b1;
        end
      end
    end

    assign pending[line] = read_done[line] && mem_first[line] && mem_second[line];
  end

  // forward data blocks memory beats
  assign mem_blocked = forwarded[mem_seen_line];

  // both beats in
  assign mem_complete = mem_seen_valid && (mem_seen_beat ? mem_first[mem_seen_line] : mem_second[mem_seen_line]);

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    // lowest line ready to free
    always_comb begin
      free_found[slice]        = 1'b0;
      free_index[slice*5 +: 5] = '0;
      for (int index = 31; index >= 0; index--) begin
        if (pending[slice*32 + index]) begin
          free_found[slice]        = 1'b1;
          free_index[slice*5 +: 5] = index[4:0];
        end
      end
    end

    // slice reports
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ord_mem_valid[slice]        <= 1'b0;
        ord_mem_line[slice*5 +: 5]  <= '0;
        ord_free_valid[slice]       <= 1'b0;
        ord_free_line[slice*5 +: 5] <= '0;
      end else begin
        ord_mem_valid[slice]  <= mem_complete && (mem_seen_line[6:5] == slice[1:0]);
        ord_free_valid[slice] <= free_found[slice];
        if (mem_complete) begin
          ord_mem_line[slice*5 +: 5] <= mem_seen_line[4:0];
        end
        if (free_found[slice]) begin
          ord_free_line[slice*5 +: 5] <= free_index[slice*5 +: 5];
        end
      end
    end
  end

endmodule
