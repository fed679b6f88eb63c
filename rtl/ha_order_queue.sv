module ha_order_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [4:0]  rel_line,
  input  logic [34:0] rel_hdr,
  output logic        head_valid,
  output logic [4:0]  head_line,
  output logic [34:0] head_hdr,
  output logic        next_valid,
  output logic [4:0]  next_line,
  output logic        next_nodata,
  input  logic        head_pop
);

  // fourteen entries behind the two-entry skid buffer make the sixteen
  // releases of the queue, so rel_ready falls exactly when sixteen are held
  localparam int DEPTH = 14;

  logic              skid_valid;
  logic              skid_ready;
  logic [39:0]       skid_data;
  logic [39:0]       entry [DEPTH];
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [3:0]        read_next;
  logic [3:0]        count;
  logic              empty;
  logic              full;
  logic              bypass;
  logic              push;
  logic              pop;
  logic [39:0]       head;
  logic [39:0]       next;

  ha_skid #(
    .WIDTH (40)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rel_valid),
    .in_ready  (rel_ready),
    .in_data   ({rel_line, rel_hdr}),
    .out_valid (skid_valid),
    .out_ready (skid_ready),
    .out_data  (skid_data)
  );

  assign empty = count == 4'd0;
  assign full  = count == DEPTH[3:0];

  // empty queue bypassed
  assign head       = empty ? skid_data : entry[read_pointer];
  assign head_valid = !empty || skid_valid;
  assign head_line  = head[39:35];
  assign head_hdr   = head[34:0];

  assign bypass     = empty && head_pop;
  assign pop        = !empty && head_pop;
  assign skid_ready = bypass || !full || pop;
  assign push       = skid_valid && !bypass && (!full || pop);

  // pointers
  assign read_next = (read_pointer == DEPTH[3:0] - 4'd1) ? 4'd0 : read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == DEPTH[3:0] - 4'd1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // head after a pop of this cycle
  assign next        = (count == 4'd1) ? skid_data : entry[read_next];
  assign next_valid  = (count > 4'd1) || (count == 4'd1 && skid_valid);
  assign next_line   = next[39:35];
  assign next_nodata = next[34];

  // entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && (write_pointer == slot[3:0])) begin
        entry[slot] <= skid_data;
      end
    end
  end

endmodule
