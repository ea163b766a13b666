module rcc_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  bit armed;
  bit clocked;
  string gate;

  // ENABLE AT THE ROOT EDGE
  // A gate enabled at a rising edge of clk must pass that edge on, so no bank gate may be enabled
  // below a closed unit gate. Gates fed from clk pass by construction.
  always @(posedge rcc_tb.clk)
    armed = enable === 1'b1 && scan_en === 1'b0 && rcc_tb.dut.reset === 1'b0 && rcc_tb.dut.port_reset === 1'b0;

  always @(posedge clk)
    clocked = 1'b1;

  // CHECK
  always @(negedge rcc_tb.clk) begin
    if (armed && !clocked) begin
      gate = $sformatf("%m");
      rcc_tb.fail($sformatf("clock gate %s enabled while the unit gate ahead of it is closed",
                            gate.substr(0, gate.len() - 13)));
    end
    armed = 1'b0;
    clocked = 1'b0;
  end

endmodule

// EVERY GATE OF THE DESIGN
// The signoff bench may not reach inside the design, so only make sim builds this file.
bind rcc_clock_gate rcc_gate_check u_integrity (.*);
