module ha_slice_lowest #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0]      candidates,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int PADDED = 1 << INDEX_BITS;

  // binary tree, lower half wins at every node
  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int COUNT = PADDED >> level;

    logic [COUNT-1:0]                 level_found;
    logic [COUNT-1:0][INDEX_BITS-1:0] level_index;

    if (level == 0) begin : g_leaves
      for (genvar leaf = 0; leaf < COUNT; leaf++) begin : g_leaf
        if (leaf < WIDTH) begin : g_used
          assign level_found[leaf] = candidates[leaf];
        end else begin : g_padding
          assign level_found[leaf] = 1'b0;
        end
        assign level_index[leaf] = INDEX_BITS'(leaf);
      end
    end else begin : g_nodes
      for (genvar node = 0; node < COUNT; node++) begin : g_node
        logic low_found;
        logic high_found;

        assign low_found          = g_level[level-1].level_found[2*node];
        assign high_found         = g_level[level-1].level_found[2*node+1];
        assign level_found[node]  = low_found || high_found;
        assign level_index[node]  = low_found ? g_level[level-1].level_index[2*node]
                                              : g_level[level-1].level_index[2*node+1];
      end
    end
  end

  assign found = g_level[INDEX_BITS].level_found[0];
  assign index = g_level[INDEX_BITS].level_index[0];

endmodule
