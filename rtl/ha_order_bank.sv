module ha_order_bank (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  for (genvar part = 0; part < 4; part++) begin : g_part
    ha_sram_line u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[part*64 +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[part*64 +: 64])
    );
  end

endmodule
