`timescale 1ns/1ps

module ha_slice_e24_tb;

  logic           clk;
  logic           rst_n;
  logic           scan_en;
  logic [3:0]     scan_in;
  logic [3:0]     scan_out;
  logic           req_valid;
  logic           req_ready;
  logic [101:0]   req_data;
  logic           req_bad;
  logic           snp_valid;
  logic           snp_ready;
  logic [7:0]     snp_hdr;
  logic [255:0]   snp_data;
  logic           dec_valid;
  logic           dec_ready;
  logic [37:0]    dec_hdr;
  logic           mrq_valid;
  logic           mrq_ready;
  logic [45:0]    mrq_addr;
  logic [4:0]     mrq_line;
  logic [15:0]    mrq_attr;
  logic           fwd_valid;
  logic           fwd_ready;
  logic [4:0]     fwd_line;
  logic           fwd_beat;
  logic [255:0]   fwd_data;
  logic           rel_valid;
  logic           rel_ready;
  logic [4:0]     rel_line;
  logic [34:0]    rel_hdr;
  logic           ord_mem_valid;
  logic [4:0]     ord_mem_line;
  logic           ord_free_valid;
  logic [4:0]     ord_free_line;
  logic           cfg_park_en;
  logic [5:0]     sts_trk_occ;
  logic           sts_trk_full;
  logic [8:0]     sts_wq_occ;
  logic           sts_wq_full;
  logic           sts_nack;

  ha_slice #(
    .ENTRIES (24)
  ) dut (.*);

  ha_slice_bench #(
    .EXPECTED_ENTRIES (24)
  ) bench (.*);

endmodule
