// Accumulator port arbitration and the L2 add with its one-cycle sum bypass.
module rcc_accumulate (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // L1 READ OF THE HIT WAY
  input  logic [3:0]       l1_read,
  input  logic [6:0]       l1_set,

  // CLOSE ENGINE
  input  logic             close_head_valid,
  input  logic [1:0]       close_head_way,
  input  logic [6:0]       close_head_set,

  // ACCUMULATOR MEMORIES
  output logic [3:0]       acc_read_enable,
  output logic [3:0][6:0]  acc_read_address,
  input  logic [3:0][63:0] acc_read_data,
  output logic [3:0]       acc_write_enable,
  output logic [6:0]       acc_write_address,
  output logic [63:0]      acc_write_data,

  // L2 STAGE
  input  logic             l2_valid,
  input  logic             l2_join,
  input  logic             l2_allocate,
  input  logic [6:0]       l2_set,
  input  logic [1:0]       l2_way,
  input  logic             l2_bypass,
  input  logic [63:0]      l2_operand,
  output logic [63:0]      l2_prefix
);

  logic        l2_write;
  logic [63:0] old_sum;
  logic [63:0] addend;
  logic [63:0] new_sum;
  logic [63:0] sum_register;
  logic        sum_clock;

  // READ PORT ARBITRATION
  // A close uses its way's read port when the L1 join does not, or always once forced because the lookup then sends that join single
  // The way of a waiting close reads in every cycle, so the enable never waits for the L1 compare
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      acc_read_enable[way] = l1_read[way] | (close_head_valid & (close_head_way == 2'(way)));
      acc_read_address[way] = l1_read[way] ? l1_set : close_head_set;
    end
  end

  // L2 ADD
  assign l2_write = l2_valid & (l2_join | l2_allocate);
  assign old_sum = l2_bypass ? sum_register : acc_read_data[l2_way];

  // An allocation adds its operand to zero, so no select follows the adder into the heavy write data load
  assign addend = l2_allocate ? 64'd0 : old_sum;

  rcc_adder #(
    .WIDTH (64)
  ) u_adder (
    .a   (addend),
    .b   (l2_operand),
    .sum (new_sum)
  );

  assign l2_prefix = old_sum;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      acc_write_enable[way] = l2_write & (l2_way == 2'(way));
    end
  end

  assign acc_write_address = l2_set;
  assign acc_write_data = new_sum;

  // SUM REGISTER FOR BACK-TO-BACK JOINS
  rcc_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (l2_write | reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_register <= new_sum;
  end

endmodule
