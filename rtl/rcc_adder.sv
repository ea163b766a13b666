// Sklansky parallel-prefix adder, modulo 2 to the power WIDTH.
module rcc_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // PREFIX TREE
  // Node index of level n holds the group generate and propagate from the start of its 2^n block up to index
  // Each combining node is kept through synthesis, because the mapper sees no memory read ahead of the adder
  // and would otherwise trade the tree for a ripple chain that it judges fast enough
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] group_generate;   // carry out of the top bit is dropped
    logic [WIDTH-1:0] group_propagate;  // groups that start at bit 0 need none
    /* verilator lint_on UNUSEDSIGNAL */

    if (level == 0) begin : g_bit
      assign group_generate = a & b;
      assign group_propagate = a ^ b;
    end else begin : g_prefix
      localparam int SPAN = 1 << (level - 1);

      for (genvar index = 0; index < WIDTH; index++) begin : g_node
        if ((index / SPAN) % 2 == 1) begin : g_combine
          localparam int SOURCE = (index / SPAN) * SPAN - 1;

          (* keep *) logic node_generate;

          assign node_generate = g_level[level-1].group_generate[index]
                               | (g_level[level-1].group_propagate[index] & g_level[level-1].group_generate[SOURCE]);
          assign group_generate[index] = node_generate;

          if (index >= 2 * SPAN) begin : g_propagate
            (* keep *) logic node_propagate;

            assign node_propagate = g_level[level-1].group_propagate[index] & g_level[level-1].group_propagate[SOURCE];
            assign group_propagate[index] = node_propagate;
          end else begin : g_no_propagate
            assign group_propagate[index] = 1'b0;
          end
        end else begin : g_pass
          assign group_generate[index] = g_level[level-1].group_generate[index];
          assign group_propagate[index] = g_level[level-1].group_propagate[index];
        end
      end
    end
  end

  // SUM
  assign sum[0] = g_level[0].group_propagate[0];

  for (genvar index = 1; index < WIDTH; index++) begin : g_sum
    assign sum[index] = g_level[0].group_propagate[index] ^ g_level[LEVELS].group_generate[index-1];
  end

endmodule
