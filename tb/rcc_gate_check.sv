module rcc_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);

  bit armed;
  bit clocked;
  bit passed;
  bit counter_gate;
  int reported;
  int depth;
  string gate;
  string spell;

  // NAME AND KIND
  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, gate.len() - 13);
    counter_gate = gate.len() > 17 && gate.substr(gate.len() - 17, gate.len() - 1) == "u_quarantine_gate";
    depth = 0;
    foreach (gate[i])
      if (gate[i] == ".")
        depth++;
    rcc_tb.u_idle.gates++;
    if (depth == 2)                    // rcc_tb.dut.u_*_gate
      rcc_tb.u_idle.unit_gates++;
    reported = 0;
  end

  // ENABLE AT THE ROOT EDGE
  // A gate enabled at a rising edge of clk must pass that edge on, so no bank gate may be enabled
  // below a closed unit gate. Gates fed from clk pass by construction.
  always @(posedge rcc_tb.clk)
    armed = enable === 1'b1 && scan_en === 1'b0 && rcc_tb.dut.reset === 1'b0 && rcc_tb.dut.port_reset === 1'b0;

  always @(posedge clk)
    clocked = 1'b1;

  always @(posedge gated_clk)
    passed = 1'b1;

  // CHECKS
  always @(negedge rcc_tb.clk) begin
    if (armed && !clocked)
      rcc_tb.fail($sformatf("clock gate %s enabled while the unit gate ahead of it is closed", gate));

    // Closed while idle. The quarantine counter keeps its own gate open until the quarantine ends.
    if (passed && rcc_tb.u_idle.quiet && (rcc_tb.u_idle.quarantine_over || !counter_gate)
        && reported != rcc_tb.u_idle.spell) begin
      reported = rcc_tb.u_idle.spell;
      spell = rcc_tb.u_idle.traffic ? "after traffic" : "since the reset";
      rcc_tb.fail($sformatf("clock gate %s passed an edge %0d edges into an idle spell %s", gate,
                            rcc_tb.u_idle.edge_count - rcc_tb.u_idle.spell_start, spell));
    end
    armed = 1'b0;
    clocked = 1'b0;
    passed = 1'b0;
  end

endmodule

// EVERY GATE OF THE DESIGN
// The signoff bench may not reach inside the design, so only make sim builds this file.
bind rcc_clock_gate rcc_gate_check u_integrity (.*);
