module ha_slice_match #(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0][45:0] entry_address,
  input  logic [ENTRIES-1:0]       entry_valid,
  input  logic [45:0]              address,
  output logic [ENTRIES-1:0]       match
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign match[entry] = entry_valid[entry] && entry_address[entry] == address;
  end

endmodule
