// Two-flop synchronizer of the external reset, with a delayed copy for the core.
module rcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_reset
);

  logic first_stage;
  logic second_stage;
  logic core_stage;

  // The scan flops of the kit have no asynchronous reset, so rst_n is sampled like data
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    core_stage <= second_stage;
  end

  // Port handshake registers enter reset one cycle ahead of the core and leave it
  // with the core, so they are low in every cycle of the core's reset. The first
  // stage feeds nothing but the second, because it may be metastable.
  assign port_reset = ~second_stage | ~core_stage;
  assign reset = ~core_stage;

endmodule
