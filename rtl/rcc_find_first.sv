// Index of the lowest set bit of a vector, found by a balanced tree.
module rcc_find_first #(
  parameter int WIDTH = 128,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int SIZE = 1 << INDEX_WIDTH;

  logic [SIZE-1:0] padded;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
  end

  // TREE OF PAIRWISE CHOICES, LOWER HALF FIRST
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : g_level
    logic [(SIZE >> level)-1:0]                  node_valid;
    logic [(SIZE >> level)-1:0][INDEX_WIDTH-1:0] node_index;

    if (level == 0) begin : g_leaf
      assign node_valid = padded;
      assign node_index = '0;
    end else begin : g_node
      for (genvar node = 0; node < (SIZE >> level); node++) begin : g_pair
        assign node_valid[node] = g_level[level-1].node_valid[2*node] | g_level[level-1].node_valid[2*node+1];
        assign node_index[node] = g_level[level-1].node_valid[2*node]
                                ? g_level[level-1].node_index[2*node]
                                : g_level[level-1].node_index[2*node+1] | INDEX_WIDTH'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[INDEX_WIDTH].node_valid[0];
  assign index = g_level[INDEX_WIDTH].node_index[0];

endmodule
