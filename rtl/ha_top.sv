module ha_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_phase,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [111:0] mesh_req_data,
  input  logic         mesh_snp_valid,
  output logic         mesh_snp_ready,
  input  logic [10:0]  mesh_snp_hdr,
  input  logic [255:0] mesh_snp_data,
  output logic         mesh_rsp_valid,
  input  logic         mesh_rsp_ready,
  output logic [40:0]  mesh_rsp_hdr,
  output logic         mesh_dat_valid,
  input  logic         mesh_dat_ready,
  output logic [38:0]  mesh_dat_hdr,
  output logic [255:0] mesh_dat_data,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [45:0]  mem_req_addr,
  output logic [7:0]   mem_req_tag,
  output logic [15:0]  mem_req_attr,
  input  logic         mem_dat_valid,
  input  logic [7:0]   mem_dat_tag,
  input  logic         mem_dat_beat,
  input  logic [255:0] mem_dat_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  logic [3:0]              slice_rst_n;
  logic                    order_rst_n;
  logic                    core_rst_n;
  logic                    csr_rst_n;
  logic [3:0]              slice0_scan_in;
  logic [3:0]              slice0_scan_out;
  logic [3:0]              slice1_scan_in;
  logic [3:0]              slice1_scan_out;
  logic [3:0]              slice2_scan_in;
  logic [3:0]              slice2_scan_out;
  logic [3:0]              slice3_scan_in;
  logic [3:0]              slice3_scan_out;
  logic [3:0]              order_scan_in;
  logic [3:0]              order_scan_out;
  logic [2:0]              cfg_agent_id;
  logic                    cfg_park_en;
  logic [3:0]              req_valid;
  logic [3:0]              req_ready;
  logic [101:0]            req_data;
  logic                    req_bad;
  logic [3:0]              snp_valid;
  logic [3:0]              snp_ready;
  logic [7:0]              snp_hdr;
  logic [255:0]            snp_data;
  logic [3:0]              dec_valid;
  logic [3:0]              dec_ready;
  logic [3:0][37:0]        dec_hdr;
  logic [3:0]              mrq_valid;
  logic [3:0]              mrq_ready;
  logic [3:0][45:0]        mrq_addr;
  logic [3:0][4:0]         mrq_line;
  logic [3:0][15:0]        mrq_attr;
  logic [3:0][66:0]        mrq_data;
  logic [3:0]              dec_in_valid;
  logic [3:0]              dec_in_ready;
  logic [3:0][37:0]        dec_in_hdr;
  logic [3:0]              mrq_in_valid;
  logic [3:0]              mrq_in_ready;
  logic [3:0][66:0]        mrq_in_data;
  logic [3:0]              fwd_valid;
  logic [3:0]              fwd_ready;
  logic [3:0][4:0]         fwd_line;
  logic [3:0]              fwd_beat;
  logic [3:0][255:0]       fwd_data;
  logic [3:0]              rel_valid;
  logic [3:0]              rel_ready;
  logic [3:0][4:0]         rel_line;
  logic [3:0][34:0]        rel_hdr;
  logic [3:0]              ord_mem_valid;
  logic [3:0][4:0]         ord_mem_line;
  logic [3:0]              ord_free_valid;
  logic [3:0][4:0]         ord_free_line;
  logic [3:0][5:0]         sts_trk_occ;
  logic [3:0]              sts_trk_full;
  logic [3:0][8:0]         sts_wq_occ;
  logic [3:0]              sts_wq_full;
  logic [3:0]              sts_nack;
  logic                    mdat_valid;
  logic [6:0]              mdat_line;
  logic                    mdat_beat;
  logic [255:0]            mdat_data;
  logic                    rsp_valid;
  logic                    rsp_ready;
  logic [37:0]             rsp_hdr;
  logic [255:0]            rsp_data;
  logic [37:0]             data_header;
  logic [37:0]             decision;
  logic [1:0]              decision_slice;
  logic [66:0]             memory_request;
  logic [1:0]              memory_slice;
  logic                    epoch;
  logic                    mesh_epoch;
  logic                    drop;
  logic                    snoop_drop;

  // reset
  ha_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .order_rst_n (order_rst_n),
    .core_rst_n  (core_rst_n),
    .csr_rst_n   (csr_rst_n)
  );

  // scan chains through the partitions
  assign slice0_scan_in = {slice0_scan_out[2], scan_in[1], slice0_scan_out[0], scan_in[0]};
  assign slice1_scan_in = {slice1_scan_out[2], scan_in[3], slice1_scan_out[0], scan_in[2]};
  assign slice2_scan_in = {slice2_scan_out[2], scan_in[5], slice2_scan_out[0], scan_in[4]};
  assign slice3_scan_in = {slice3_scan_out[2], scan_in[7], slice3_scan_out[0], scan_in[6]};
  assign order_scan_in  = {slice3_scan_out[3], slice3_scan_out[1], slice2_scan_out[3], slice2_scan_out[1]};
  assign scan_out       = {order_scan_out, slice1_scan_out[3], slice1_scan_out[1], slice0_scan_out[3], slice0_scan_out[1]};

  // mesh intake
  ha_top_intake u_intake (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .agent_id       (cfg_agent_id),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_ready (mesh_req_ready),
    .mesh_req_data  (mesh_req_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .req_bad        (req_bad)
  );

  // The epoch of the tracker ids is copied next to the mesh ports. It changes
  // only in reset, so the copy's one-cycle lag is never seen at a port.
  always_ff @(posedge clk) begin
    mesh_epoch <= epoch;
  end

  // snoop responses and conflict acks
  ha_top_snoop u_snoop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .epoch          (mesh_epoch),
    .mesh_snp_valid (mesh_snp_valid),
    .mesh_snp_ready (mesh_snp_ready),
    .mesh_snp_hdr   (mesh_snp_hdr),
    .mesh_snp_data  (mesh_snp_data),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_hdr        (snp_hdr),
    .snp_data       (snp_data),
    .drop           (snoop_drop)
  );

  // tracker slices
  ha_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (slice0_scan_in),
    .scan_out       (slice0_scan_out),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_data       (req_data),
    .req_bad        (req_bad),
    .snp_valid      (snp_valid[0]),
    .snp_ready      (snp_ready[0]),
    .snp_hdr        (snp_hdr),
    .snp_data       (snp_data),
    .dec_valid      (dec_valid[0]),
    .dec_ready      (dec_ready[0]),
    .dec_hdr        (dec_hdr[0]),
    .mrq_valid      (mrq_valid[0]),
    .mrq_ready      (mrq_ready[0]),
    .mrq_addr       (mrq_addr[0]),
    .mrq_line       (mrq_line[0]),
    .mrq_attr       (mrq_attr[0]),
    .fwd_valid      (fwd_valid[0]),
    .fwd_ready      (fwd_ready[0]),
    .fwd_line       (fwd_line[0]),
    .fwd_beat       (fwd_beat[0]),
    .fwd_data       (fwd_data[0]),
    .rel_valid      (rel_valid[0]),
    .rel_ready      (rel_ready[0]),
    .rel_line       (rel_line[0]),
    .rel_hdr        (rel_hdr[0]),
    .ord_mem_valid  (ord_mem_valid[0]),
    .ord_mem_line   (ord_mem_line[0]),
    .ord_free_valid (ord_free_valid[0]),
    .ord_free_line  (ord_free_line[0]),
    .cfg_park_en    (cfg_park_en),
    .sts_trk_occ    (sts_trk_occ[0]),
    .sts_trk_full   (sts_trk_full[0]),
    .sts_wq_occ     (sts_wq_occ[0]),
    .sts_wq_full    (sts_wq_full[0]),
    .sts_nack       (sts_nack[0])
  );

  ha_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (slice1_scan_in),
    .scan_out       (slice1_scan_out),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_data       (req_data),
    .req_bad        (req_bad),
    .snp_valid      (snp_valid[1]),
    .snp_ready      (snp_ready[1]),
    .snp_hdr        (snp_hdr),
    .snp_data       (snp_data),
    .dec_valid      (dec_valid[1]),
    .dec_ready      (dec_ready[1]),
    .dec_hdr        (dec_hdr[1]),
    .mrq_valid      (mrq_valid[1]),
    .mrq_ready      (mrq_ready[1]),
    .mrq_addr       (mrq_addr[1]),
    .mrq_line       (mrq_line[1]),
    .mrq_attr       (mrq_attr[1]),
    .fwd_valid      (fwd_valid[1]),
    .fwd_ready      (fwd_ready[1]),
    .fwd_line       (fwd_line[1]),
    .fwd_beat       (fwd_beat[1]),
    .fwd_data       (fwd_data[1]),
    .rel_valid      (rel_valid[1]),
    .rel_ready      (rel_ready[1]),
    .rel_line       (rel_line[1]),
    .rel_hdr        (rel_hdr[1]),
    .ord_mem_valid  (ord_mem_valid[1]),
    .ord_mem_line   (ord_mem_line[1]),
    .ord_free_valid (ord_free_valid[1]),
    .ord_free_line  (ord_free_line[1]),
    .cfg_park_en    (cfg_park_en),
    .sts_trk_occ    (sts_trk_occ[1]),
    .sts_trk_full   (sts_trk_full[1]),
    .sts_wq_occ     (sts_wq_occ[1]),
    .sts_wq_full    (sts_wq_full[1]),
    .sts_nack       (sts_nack[1])
  );

  ha_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (slice2_scan_in),
    .scan_out       (slice2_scan_out),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_data       (req_data),
    .req_bad        (req_bad),
    .snp_valid      (snp_valid[2]),
    .snp_ready      (snp_ready[2]),
    .snp_hdr        (snp_hdr),
    .snp_data       (snp_data),
    .dec_valid      (dec_valid[2]),
    .dec_ready      (dec_ready[2]),
    .dec_hdr        (dec_hdr[2]),
    .mrq_valid      (mrq_valid[2]),
    .mrq_ready      (mrq_ready[2]),
    .mrq_addr       (mrq_addr[2]),
    .mrq_line       (mrq_line[2]),
    .mrq_attr       (mrq_attr[2]),
    .fwd_valid      (fwd_valid[2]),
    .fwd_ready      (fwd_ready[2]),
    .fwd_line       (fwd_line[2]),
    .fwd_beat       (fwd_beat[2]),
    .fwd_data       (fwd_data[2]),
    .rel_valid      (rel_valid[2]),
    .rel_ready      (rel_ready[2]),
    .rel_line       (rel_line[2]),
    .rel_hdr        (rel_hdr[2]),
    .ord_mem_valid  (ord_mem_valid[2]),
    .ord_mem_line   (ord_mem_line[2]),
    .ord_free_valid (ord_free_valid[2]),
    .ord_free_line  (ord_free_line[2]),
    .cfg_park_en    (cfg_park_en),
    .sts_trk_occ    (sts_trk_occ[2]),
    .sts_trk_full   (sts_trk_full[2]),
    .sts_wq_occ     (sts_wq_occ[2]),
    .sts_wq_full    (sts_wq_full[2]),
    .sts_nack       (sts_nack[2])
  );

  ha_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (slice3_scan_in),
    .scan_out       (slice3_scan_out),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_data       (req_data),
    .req_bad        (req_bad),
    .snp_valid      (snp_valid[3]),
    .snp_ready      (snp_ready[3]),
    .snp_hdr        (snp_hdr),
    .snp_data       (snp_data),
    .dec_valid      (dec_valid[3]),
    .dec_ready      (dec_ready[3]),
    .dec_hdr        (dec_hdr[3]),
    .mrq_valid      (mrq_valid[3]),
    .mrq_ready      (mrq_ready[3]),
    .mrq_addr       (mrq_addr[3]),
    .mrq_line       (mrq_line[3]),
    .mrq_attr       (mrq_attr[3]),
    .fwd_valid      (fwd_valid[3]),
    .fwd_ready      (fwd_ready[3]),
    .fwd_line       (fwd_line[3]),
    .fwd_beat       (fwd_beat[3]),
    .fwd_data       (fwd_data[3]),
    .rel_valid      (rel_valid[3]),
    .rel_ready      (rel_ready[3]),
    .rel_line       (rel_line[3]),
    .rel_hdr        (rel_hdr[3]),
    .ord_mem_valid  (ord_mem_valid[3]),
    .ord_mem_line   (ord_mem_line[3]),
    .ord_free_valid (ord_free_valid[3]),
    .ord_free_line  (ord_free_line[3]),
    .cfg_park_en    (cfg_park_en),
    .sts_trk_occ    (sts_trk_occ[3]),
    .sts_trk_full   (sts_trk_full[3]),
    .sts_wq_occ     (sts_wq_occ[3]),
    .sts_wq_full    (sts_wq_full[3]),
    .sts_nack       (sts_nack[3])
  );

  // ordering partition
  ha_order u_order (
    .clk             (clk),
    .rst_n           (order_rst_n),
    .scan_en         (scan_en),
    .scan_in         (order_scan_in),
    .scan_out        (order_scan_out),
    .fwd0_valid      (fwd_valid[0]),
    .fwd0_ready      (fwd_ready[0]),
    .fwd0_line       (fwd_line[0]),
    .fwd0_beat       (fwd_beat[0]),
    .fwd0_data       (fwd_data[0]),
    .fwd1_valid      (fwd_valid[1]),
    .fwd1_ready      (fwd_ready[1]),
    .fwd1_line       (fwd_line[1]),
    .fwd1_beat       (fwd_beat[1]),
    .fwd1_data       (fwd_data[1]),
    .fwd2_valid      (fwd_valid[2]),
    .fwd2_ready      (fwd_ready[2]),
    .fwd2_line       (fwd_line[2]),
    .fwd2_beat       (fwd_beat[2]),
    .fwd2_data       (fwd_data[2]),
    .fwd3_valid      (fwd_valid[3]),
    .fwd3_ready      (fwd_ready[3]),
    .fwd3_line       (fwd_line[3]),
    .fwd3_beat       (fwd_beat[3]),
    .fwd3_data       (fwd_data[3]),
    .rel0_valid      (rel_valid[0]),
    .rel0_ready      (rel_ready[0]),
    .rel0_line       (rel_line[0]),
    .rel0_hdr        (rel_hdr[0]),
    .rel1_valid      (rel_valid[1]),
    .rel1_ready      (rel_ready[1]),
    .rel1_line       (rel_line[1]),
    .rel1_hdr        (rel_hdr[1]),
    .rel2_valid      (rel_valid[2]),
    .rel2_ready      (rel_ready[2]),
    .rel2_line       (rel_line[2]),
    .rel2_hdr        (rel_hdr[2]),
    .rel3_valid      (rel_valid[3]),
    .rel3_ready      (rel_ready[3]),
    .rel3_line       (rel_line[3]),
    .rel3_hdr        (rel_hdr[3]),
    .ord0_mem_valid  (ord_mem_valid[0]),
    .ord0_mem_line   (ord_mem_line[0]),
    .ord0_free_valid (ord_free_valid[0]),
    .ord0_free_line  (ord_free_line[0]),
    .ord1_mem_valid  (ord_mem_valid[1]),
    .ord1_mem_line   (ord_mem_line[1]),
    .ord1_free_valid (ord_free_valid[1]),
    .ord1_free_line  (ord_free_line[1]),
    .ord2_mem_valid  (ord_mem_valid[2]),
    .ord2_mem_line   (ord_mem_line[2]),
    .ord2_free_valid (ord_free_valid[2]),
    .ord2_free_line  (ord_free_line[2]),
    .ord3_mem_valid  (ord_mem_valid[3]),
    .ord3_mem_line   (ord_mem_line[3]),
    .ord3_free_valid (ord_free_valid[3]),
    .ord3_free_line  (ord_free_line[3]),
    .mdat_valid      (mdat_valid),
    .mdat_line       (mdat_line),
    .mdat_beat       (mdat_beat),
    .mdat_data       (mdat_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_hdr         (rsp_hdr),
    .rsp_data        (rsp_data)
  );

  // Decisions and memory requests are registered where they enter the top,
  // since the merges' grant logic after a partition port and a long wire
  // missed the clock. Neither channel has a latency bound that the cycle breaks.
  for (genvar slice = 0; slice < 4; slice++) begin : g_partition_input
    ha_skid #(
      .WIDTH (38)
    ) u_decision (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (dec_valid[slice]),
      .in_ready  (dec_ready[slice]),
      .in_data   (dec_hdr[slice]),
      .out_valid (dec_in_valid[slice]),
      .out_ready (dec_in_ready[slice]),
      .out_data  (dec_in_hdr[slice])
    );

    ha_skid #(
      .WIDTH (67)
    ) u_memory_request (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (mrq_valid[slice]),
      .in_ready  (mrq_ready[slice]),
      .in_data   (mrq_data[slice]),
      .out_valid (mrq_in_valid[slice]),
      .out_ready (mrq_in_ready[slice]),
      .out_data  (mrq_in_data[slice])
    );
  end

  // response merge, epoch and slice number into the tracker id
  ha_top_merge #(
    .WIDTH (38)
  ) u_response (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (dec_in_valid),
    .in_ready   (dec_in_ready),
    .in_data    (dec_in_hdr),
    .out_valid  (mesh_rsp_valid),
    .out_ready  (mesh_rsp_ready),
    .out_data   (decision),
    .out_source (decision_slice)
  );

  assign mesh_rsp_hdr = {decision[37:11], mesh_epoch, decision_slice, decision[10:0]};

  // memory request arbiter
  for (genvar slice = 0; slice < 4; slice++) begin : g_memory_request
    assign mrq_data[slice] = {mrq_attr[slice], mrq_line[slice], mrq_addr[slice]};
  end

  ha_top_merge #(
    .WIDTH       (67),
    .OUTPUT_SKID (1'b1)
  ) u_memory_request (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (mrq_in_valid),
    .in_ready   (mrq_in_ready),
    .in_data    (mrq_in_data),
    .out_valid  (mem_req_valid),
    .out_ready  (mem_req_ready),
    .out_data   (memory_request),
    .out_source (memory_slice)
  );

  assign mem_req_addr = memory_request[45:0];
  assign mem_req_tag  = {epoch, memory_slice, memory_request[50:46]};
  assign mem_req_attr = memory_request[66:51];

  // memory data, filtered by epoch and outstanding read
  ha_top_epoch_filter u_epoch_filter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (mem_req_valid && mem_req_ready),
    .issue_line    (mem_req_tag[6:0]),
    .epoch         (epoch),
    .mem_dat_valid (mem_dat_valid),
    .mem_dat_tag   (mem_dat_tag),
    .mem_dat_beat  (mem_dat_beat),
    .mem_dat_data  (mem_dat_data),
    .mdat_valid    (mdat_valid),
    .mdat_line     (mdat_line),
    .mdat_beat     (mdat_beat),
    .mdat_data     (mdat_data),
    .drop          (drop)
  );

  // data response output register
  ha_skid #(
    .WIDTH (294)
  ) u_data_response (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (rsp_valid),
    .in_ready  (rsp_ready),
    .in_data   ({rsp_hdr, rsp_data}),
    .out_valid (mesh_dat_valid),
    .out_ready (mesh_dat_ready),
    .out_data  ({data_header, mesh_dat_data})
  );

  assign mesh_dat_hdr = {data_header[37:8], mesh_epoch, data_header[7:0]};

  // registers
  ha_csr u_csr (
    .clk          (clk),
    .rst_n        (csr_rst_n),
    .csr_phase    (csr_phase),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .cfg_agent_id (cfg_agent_id),
    .cfg_park_en  (cfg_park_en),
    .sts_trk_occ  (sts_trk_occ),
    .sts_trk_full (sts_trk_full),
    .sts_wq_occ   (sts_wq_occ),
    .sts_wq_full  (sts_wq_full),
    .sts_nack     (sts_nack),
    .drop         (drop),
    .snoop_drop   (snoop_drop)
  );

endmodule
