module ha_slice_payload #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [45:0] read_data
);

  logic [45:0] sram_read_data;

  // rows 0 to 31
  ha_sram_payload u_sram (
    .clk           (clk),
    .write_enable  (write_enable && !write_address[5]),
    .write_address (write_address[4:0]),
    .write_data    (write_data),
    .read_enable   (read_enable && !read_address[5]),
    .read_address  (read_address[4:0]),
    .read_data     (sram_read_data)
  );

  // rows 32 and up
  if (ENTRIES > 32) begin : g_flop_rows
    logic [ENTRIES-33:0][45:0] rows;
    logic [45:0]               flop_read_data;
    logic                      read_flop;

    for (genvar row = 0; row < ENTRIES - 32; row++) begin : g_row
      always_ff @(posedge clk) begin
        if (write_enable && write_address == 6'(row + 32)) begin
          rows[row] <= write_data;
        end
      end
    end

    logic [45:0]               flop_row;

    always_comb begin
      flop_row = '0;
      for (int row = 0; row < ENTRIES - 32; row++) begin
        flop_row = flop_row | ({46{read_address == 6'(row + 32)}} & rows[row]);
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_flop      <= read_address[5];
        flop_read_data <= flop_row;
      end
    end

    assign read_data = read_flop ? flop_read_data : sram_read_data;
  end else begin : g_sram_rows
    assign read_data = sram_read_data;
  end

endmodule
