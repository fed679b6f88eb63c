module ha_order (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         fwd0_valid,
  output logic         fwd0_ready,
  input  logic [4:0]   fwd0_line,
  input  logic         fwd0_beat,
  input  logic [255:0] fwd0_data,
  input  logic         fwd1_valid,
  output logic         fwd1_ready,
  input  logic [4:0]   fwd1_line,
  input  logic         fwd1_beat,
  input  logic [255:0] fwd1_data,
  input  logic         fwd2_valid,
  output logic         fwd2_ready,
  input  logic [4:0]   fwd2_line,
  input  logic         fwd2_beat,
  input  logic [255:0] fwd2_data,
  input  logic         fwd3_valid,
  output logic         fwd3_ready,
  input  logic [4:0]   fwd3_line,
  input  logic         fwd3_beat,
  input  logic [255:0] fwd3_data,
  input  logic         rel0_valid,
  output logic         rel0_ready,
  input  logic [4:0]   rel0_line,
  input  logic [34:0]  rel0_hdr,
  input  logic         rel1_valid,
  output logic         rel1_ready,
  input  logic [4:0]   rel1_line,
  input  logic [34:0]  rel1_hdr,
  input  logic         rel2_valid,
  output logic         rel2_ready,
  input  logic [4:0]   rel2_line,
  input  logic [34:0]  rel2_hdr,
  input  logic         rel3_valid,
  output logic         rel3_ready,
  input  logic [4:0]   rel3_line,
  input  logic [34:0]  rel3_hdr,
  output logic         ord0_mem_valid,
  output logic [4:0]   ord0_mem_line,
  output logic         ord0_free_valid,
  output logic [4:0]   ord0_free_line,
  output logic         ord1_mem_valid,
  output logic [4:0]   ord1_mem_line,
  output logic         ord1_free_valid,
  output logic [4:0]   ord1_free_line,
  output logic         ord2_mem_valid,
  output logic [4:0]   ord2_mem_line,
  output logic         ord2_free_valid,
  output logic [4:0]   ord2_free_line,
  output logic         ord3_mem_valid,
  output logic [4:0]   ord3_mem_line,
  output logic         ord3_free_valid,
  output logic [4:0]   ord3_free_line,
  input  logic         mdat_valid,
  input  logic [6:0]   mdat_line,
  input  logic         mdat_beat,
  input  logic [255:0] mdat_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [37:0]  rsp_hdr,
  output logic [255:0] rsp_data
);

  // local reset register, so the port's budget ends at one flop
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [3:0]        fwd_valid;
  logic [3:0]        fwd_ready;
  logic [19:0]       fwd_line;
  logic [3:0]        fwd_beat;
  logic [1023:0]     fwd_data;
  logic [3:0]        rel_valid;
  logic [3:0]        rel_ready;
  logic [19:0]       rel_line;
  logic [139:0]      rel_hdr;
  logic [3:0]        ord_mem_valid;
  logic [19:0]       ord_mem_line;
  logic [3:0]        ord_free_valid;
  logic [19:0]       ord_free_line;
  logic              mem_blocked;
  logic              mem_seen_valid;
  logic [6:0]        mem_seen_line;
  logic              mem_seen_beat;
  logic [3:0]        fwd_written;
  logic [19:0]       fwd_written_index;
  logic [3:0]        waiting_valid;
  logic [19:0]       waiting_line;
  logic [3:0]        offered_valid;
  logic [19:0]       offered_line;
  logic [1:0]        bank_write_enable;
  logic [13:0]       bank_write_address;
  logic [511:0]      bank_write_data;
  logic [1:0]        bank_read_enable;
  logic [6:0]        bank_read_address;
  logic [511:0]      bank_read_data;
  logic [3:0]        head_valid;
  logic [19:0]       head_line;
  logic [139:0]      head_hdr;
  logic [3:0]        next_valid;
  logic [19:0]       next_line;
  logic [3:0]        next_nodata;
  logic [3:0]        head_pop;
  logic              credit;
  logic              read_done_valid;
  logic [6:0]        read_done_line;
  logic              beat_valid;
  logic [37:0]       beat_hdr;
  logic              beat_bank;
  logic              beat_zero;

  // scan chains are stitched in layout
  assign scan_out = 4'd0;

  // slice ports
  assign fwd_valid[0] = fwd0_valid;
  assign fwd_line[0 +: 5]    = fwd0_line;
  assign fwd_beat[0]  = fwd0_beat;
  assign fwd_data[0 +: 256]  = fwd0_data;
  assign fwd0_ready   = fwd_ready[0];
  assign fwd_valid[1] = fwd1_valid;
  assign fwd_line[5 +: 5]    = fwd1_line;
  assign fwd_beat[1]  = fwd1_beat;
  assign fwd_data[256 +: 256]  = fwd1_data;
  assign fwd1_ready   = fwd_ready[1];
  assign fwd_valid[2] = fwd2_valid;
  assign fwd_line[10 +: 5]    = fwd2_line;
  assign fwd_beat[2]  = fwd2_beat;
  assign fwd_data[512 +: 256]  = fwd2_data;
  assign fwd2_ready   = fwd_ready[2];
  assign fwd_valid[3] = fwd3_valid;
  assign fwd_line[15 +: 5]    = fwd3_line;
  assign fwd_beat[3]  = fwd3_beat;
  assign fwd_data[768 +: 256]  = fwd3_data;
  assign fwd3_ready   = fwd_ready[3];
  assign rel_valid[0] = rel0_valid;
  assign rel_line[0 +: 5]    = rel0_line;
  assign rel_hdr[0 +: 35]    = rel0_hdr;
  assign rel0_ready   = rel_ready[0];
  assign rel_valid[1] = rel1_valid;
  assign rel_line[5 +: 5]    = rel1_line;
  assign rel_hdr[35 +: 35]    = rel1_hdr;
  assign rel1_ready   = rel_ready[1];
  assign rel_valid[2] = rel2_valid;
  assign rel_line[10 +: 5]    = rel2_line;
  assign rel_hdr[70 +: 35]    = rel2_hdr;
  assign rel2_ready   = rel_ready[2];
  assign rel_valid[3] = rel3_valid;
  assign rel_line[15 +: 5]    = rel3_line;
  assign rel_hdr[105 +: 35]    = rel3_hdr;
  assign rel3_ready   = rel_ready[3];
  assign ord0_mem_valid  = ord_mem_valid[0];
  assign ord0_mem_line   = ord_mem_line[0 +: 5];
  assign ord0_free_valid = ord_free_valid[0];
  assign ord0_free_line  = ord_free_line[0 +: 5];
  assign ord1_mem_valid  = ord_mem_valid[1];
  assign ord1_mem_line   = ord_mem_line[5 +: 5];
  assign ord1_free_valid = ord_free_valid[1];
  assign ord1_free_line  = ord_free_line[5 +: 5];
  assign ord2_mem_valid  = ord_mem_valid[2];
  assign ord2_mem_line   = ord_mem_line[10 +: 5];
  assign ord2_free_valid = ord_free_valid[2];
  assign ord2_free_line  = ord_free_line[10 +: 5];
  assign ord3_mem_valid  = ord_mem_valid[3];
  assign ord3_mem_line   = ord_mem_line[15 +: 5];
  assign ord3_free_valid = ord_free_valid[3];
  assign ord3_free_line  = ord_free_line[15 +: 5];

  // buffer writes
  ha_order_write u_write (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .fwd_valid          (fwd_valid),
    .fwd_ready          (fwd_ready),
    .fwd_line           (fwd_line),
    .fwd_beat           (fwd_beat),
    .fwd_data           (fwd_data),
    .mdat_valid         (mdat_valid),
    .mdat_line          (mdat_line),
    .mdat_beat          (mdat_beat),
    .mdat_data          (mdat_data),
    .mem_blocked        (mem_blocked),
    .mem_seen_valid     (mem_seen_valid),
    .mem_seen_line      (mem_seen_line),
    .mem_seen_beat      (mem_seen_beat),
    .fwd_written        (fwd_written),
    .fwd_written_index  (fwd_written_index),
    .waiting_valid      (waiting_valid),
    .waiting_line       (waiting_line),
    .offered_valid      (offered_valid),
    .offered_line       (offered_line),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // arrival and free tracking
  ha_order_lines u_lines (
    .clk               (clk),
    .rst_n             (reset_n),
    .mem_seen_valid    (mem_seen_valid),
    .mem_seen_line     (mem_seen_line),
    .mem_seen_beat     (mem_seen_beat),
    .mem_blocked       (mem_blocked),
    .fwd_written       (fwd_written),
    .fwd_written_index (fwd_written_index),
    .read_done_valid   (read_done_valid),
    .read_done_line    (read_done_line),
    .ord_mem_valid     (ord_mem_valid),
    .ord_mem_line      (ord_mem_line),
    .ord_free_valid    (ord_free_valid),
    .ord_free_line     (ord_free_line)
  );

  // line buffer, beat b in bank b
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ha_order_bank u_bank (
      .clk           (clk),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank*7 +: 7]),
      .write_data    (bank_write_data[bank*256 +: 256]),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[bank*256 +: 256])
    );
  end

  // release queues
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    ha_order_queue u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .rel_valid    (rel_valid[slice]),
      .rel_ready    (rel_ready[slice]),
      .rel_line     (rel_line[slice*5 +: 5]),
      .rel_hdr      (rel_hdr[slice*35 +: 35]),
      .head_valid   (head_valid[slice]),
      .head_line    (head_line[slice*5 +: 5]),
      .head_hdr     (head_hdr[slice*35 +: 35]),
      .next_valid   (next_valid[slice]),
      .next_line    (next_line[slice*5 +: 5]),
      .next_nodata  (next_nodata[slice]),
      .head_pop     (head_pop[slice])
    );
  end

  // read-out in release order
  ha_order_read u_read (
    .clk               (clk),
    .rst_n             (reset_n),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_hdr          (head_hdr),
    .next_valid        (next_valid),
    .next_line         (next_line),
    .next_nodata       (next_nodata),
    .head_pop          (head_pop),
    .waiting_valid     (waiting_valid),
    .waiting_line      (waiting_line),
    .offered_valid     (offered_valid),
    .offered_line      (offered_line),
    .credit            (credit),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .read_done_valid   (read_done_valid),
    .read_done_line    (read_done_line),
    .beat_valid        (beat_valid),
    .beat_hdr          (beat_hdr),
    .beat_bank         (beat_bank),
    .beat_zero         (beat_zero)
  );

  // data response register
  ha_order_output u_output (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_hdr       (beat_hdr),
    .beat_bank      (beat_bank),
    .beat_zero      (beat_zero),
    .bank_read_data (bank_read_data),
    .credit         (credit),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_hdr        (rsp_hdr),
    .rsp_data       (rsp_data)
  );

endmodule
