module ha_order_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [37:0]  beat_hdr,
  input  logic         beat_bank,
  input  logic         beat_zero,
  input  logic [511:0] bank_read_data,
  output logic         credit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [37:0]  rsp_hdr,
  output logic [255:0] rsp_data
);

  logic [255:0]      beat_data;
  logic [293:0]      beat_word;
  logic [1:0]        catch_clk;
  logic [1:0]        catch_load;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              held;
  logic              push;
  logic              pop;
  logic              skid_valid;
  logic              skid_ready;
  logic [293:0]      skid_data;

  assign beat_data = beat_zero ? 256'd0 : bank_read_data[beat_bank*256 +: 256];
  assign beat_word = {beat_hdr, beat_data};

  // catch buffer
  // The output skid buffer's ready is registered, so a beat already read
  // cannot be refused. Beats that find it busy wait here, and a read is
  // issued only when a catch entry is certain to be free for its data.
  assign held       = count != 2'd0;
  assign pop        = held && skid_ready;
  assign push       = beat_valid && (held || !skid_ready);
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign credit     = count_next <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_catch
    assign catch_load[slot] = push && (write_pointer == slot[0]);

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (catch_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (catch_clk[slot])
    );

    logic [293:0] word;

    always_ff @(posedge catch_clk[slot]) begin
      word <= beat_word;
    end
  end

  // response register
  assign skid_valid = held || beat_valid;
  assign skid_data  = !held ? beat_word : read_pointer ? g_catch[1].word : g_catch[0].word;

  ha_skid #(
    .WIDTH (294)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_valid),
    .in_ready  (skid_ready),
    .in_data   (skid_data),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  ({rsp_hdr, rsp_data})
  );

endmodule
