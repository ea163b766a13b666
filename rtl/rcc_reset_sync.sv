// Two-flop synchronizer of the external reset.
module rcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_reset
);

  logic first_stage;
  logic second_stage;

  // The scan flops of the kit have no asynchronous reset, so rst_n is sampled like data
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

  // Port handshake registers enter reset one cycle early, so they are already low in the first cycle of the internal reset
  assign port_reset = ~first_stage | ~second_stage;

endmodule
