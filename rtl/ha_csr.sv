module ha_csr (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            csr_phase,
  input  logic            scan_en,
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic [2:0]      cfg_agent_id,
  output logic            cfg_park_en,
  input  logic [3:0][5:0] sts_trk_occ,
  input  logic [3:0]      sts_trk_full,
  input  logic [3:0][8:0] sts_wq_occ,
  input  logic [3:0]      sts_wq_full,
  input  logic [3:0]      sts_nack,
  input  logic            drop,
  input  logic            snoop_drop
);

  localparam logic [31:0] IDENTITY = 32'h4841_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic            clk_csr;
  logic [3:0][5:0] trk_occ;
  logic [3:0][8:0] wq_occ;
  logic [3:0]      trk_full_nack;
  logic [31:0]     nack_count;
  logic [31:0]     drop_count;
  logic            awready_q;
  logic            wready_q;
  logic            arready_q;
  logic            aw_full_q;
  logic [9:0]      aw_word_q;
  logic            w_full_q;
  logic [4:0]      w_data_q;
  logic [1:0]      w_strb_q;
  logic            bvalid_q;
  logic [1:0]      bresp_q;
  logic            rvalid_q;
  logic [31:0]     rdata_q;
  logic [1:0]      rresp_q;
  logic [2:0]      agent_id_q;
  logic            park_en_q;
  logic [3:0]      sticky_q;
  logic            aw_take;
  logic            w_take;
  logic            ar_take;
  logic            write;
  logic            aw_full_next;
  logic            w_full_next;
  logic            bvalid_next;
  logic            rvalid_next;
  logic            write_ctrl;
  logic            write_sticky;
  logic            write_mapped;
  logic [3:0]      sticky_clear;
  logic [9:0]      read_word;
  logic            read_mapped;
  logic [31:0]     read_data;
  logic [31:0]     trk_word;
  logic [31:0]     wq_low_word;
  logic [31:0]     wq_high_word;
  logic [2:0]      cfg_agent_id_q;
  logic            cfg_park_en_q;

  // csr clock, running through reset
  ha_clock_gate u_csr_gate (
    .clk         (clk),
    .enable      (csr_phase),
    .test_enable (scan_en),
    .gated_clk   (clk_csr)
  );

  // core-side status
  ha_csr_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .sts_trk_occ   (sts_trk_occ),
    .sts_trk_full  (sts_trk_full),
    .sts_wq_occ    (sts_wq_occ),
    .sts_wq_full   (sts_wq_full),
    .sts_nack      (sts_nack),
    .drop          (drop),
    .snoop_drop    (snoop_drop),
    .trk_occ       (trk_occ),
    .wq_occ        (wq_occ),
    .trk_full_nack (trk_full_nack),
    .nack_count    (nack_count),
    .drop_count    (drop_count)
  );

  // write address and data, either order
  assign aw_take = axi_awvalid && awready_q;
  assign w_take  = axi_wvalid && wready_q;
  assign write   = aw_full_q && w_full_q;

  assign aw_full_next = !write && (aw_full_q || aw_take);
  assign w_full_next  = !write && (w_full_q || w_take);
  assign bvalid_next  = write || (bvalid_q && !axi_bready);

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      bvalid_q  <= bvalid_next;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (aw_take) begin
      aw_word_q <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= {axi_wdata[8], axi_wdata[3:0]};
      w_strb_q <= axi_wstrb[1:0];
    end
  end

  // register writes
  assign write_ctrl   = write && aw_word_q == 10'd1;
  assign write_sticky = write && aw_word_q == 10'd5;
  assign write_mapped = aw_word_q < 10'd8;
  assign sticky_clear = {4{write_sticky && w_strb_q[0]}} & w_data_q[3:0];

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      agent_id_q <= 3'd0;
      park_en_q  <= 1'b1;
      sticky_q   <= 4'b0000;
    end else begin
      if (write_ctrl && w_strb_q[0]) begin
        agent_id_q <= w_data_q[2:0];
      end
      if (write_ctrl && w_strb_q[1]) begin
        park_en_q <= w_data_q[4];
      end
      sticky_q <= (sticky_q & ~sticky_clear) | trk_full_nack;
    end
  end

  // write response
  always_ff @(posedge clk_csr) begin
    if (write) begin
      bresp_q <= write_mapped ? OKAY : SLVERR;
    end
  end

  // register reads
  assign ar_take     = axi_arvalid && arready_q;
  assign rvalid_next = ar_take || (rvalid_q && !axi_rready);
  assign read_word   = axi_araddr[11:2];
  assign read_mapped = read_word < 10'd8;

  assign trk_word     = {2'd0, trk_occ[3], 2'd0, trk_occ[2], 2'd0, trk_occ[1], 2'd0, trk_occ[0]};
  assign wq_low_word  = {7'd0, wq_occ[1], 7'd0, wq_occ[0]};
  assign wq_high_word = {7'd0, wq_occ[3], 7'd0, wq_occ[2]};

  always_comb begin
    case (read_word)
      10'd0:   read_data = IDENTITY;
      10'd1:   read_data = {23'd0, park_en_q, 5'd0, agent_id_q};
      10'd2:   read_data = trk_word;
      10'd3:   read_data = wq_low_word;
      10'd4:   read_data = wq_high_word;
      10'd5:   read_data = {28'd0, sticky_q};
      10'd6:   read_data = nack_count;
      10'd7:   read_data = drop_count;
      default: read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (ar_take) begin
      rdata_q <= read_data;
      rresp_q <= read_mapped ? OKAY : SLVERR;
    end
  end

  // handshake outputs straight from clk_csr flops. a core-side term here
  // would leave one core cycle to an output timed on clk_csr
  always_ff @(posedge clk_csr) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= !aw_full_next && !bvalid_next;
      wready_q  <= !w_full_next && !bvalid_next;
      arready_q <= !rvalid_next;
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;
  assign axi_arready = arready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  // configuration retimed into the core clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_agent_id_q <= 3'd0;
      cfg_park_en_q  <= 1'b1;
    end else begin
      cfg_agent_id_q <= agent_id_q;
      cfg_park_en_q  <= park_en_q;
    end
  end

  assign cfg_agent_id = cfg_agent_id_q;
  assign cfg_park_en  = cfg_park_en_q;

endmodule
