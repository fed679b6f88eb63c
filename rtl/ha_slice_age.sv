module ha_slice_age #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               allocate,
  input  logic [5:0]         allocate_entry,
  input  logic [ENTRIES-1:0] candidates,
  output logic [ENTRIES-1:0] oldest
);

  // older[i][j] is set when entry i was allocated before entry j
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  // upper triangle in flops, lower triangle its inverse
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row < column) begin : g_stored
        logic row_older;

        always_ff @(posedge clk) begin
          if (allocate && allocate_entry == 6'(row)) begin
            row_older <= 1'b0;
          end else if (allocate && allocate_entry == 6'(column)) begin
            row_older <= 1'b1;
          end
        end

        assign older[row][column] = row_older;
      end else if (row > column) begin : g_mirror
        assign older[row][column] = !g_row[column].g_column[row].g_stored.row_older;
      end else begin : g_diagonal
        assign older[row][column] = 1'b0;
      end
    end
  end

  // oldest candidate, no older candidate left
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_oldest
    logic [ENTRIES-1:0] older_column;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign older_column[other] = older[other][entry];
    end

    assign oldest[entry] = candidates[entry] && !(|(candidates & older_column));
  end

endmodule
