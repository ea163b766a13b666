`timescale 1ns/1ps
// Four-state reset of rcc from an all-unknown start, on the RTL or a gate-level netlist.
module reset_four_state_tb;

  localparam int RESET_CYCLES = 8;    // rst_n must stay low for at least 4 edges
  localparam int RUN_CYCLES   = 400;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_valid = 1'b0;
  logic [159:0] in_flit = '0;
  logic         in_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_flit;
  logic         rsp_ready = 1'b1;
  logic         xreq_valid;
  logic [159:0] xreq_flit;
  logic         xreq_credit = 1'b0;
  logic         xret_valid = 1'b0;
  logic [95:0]  xret_flit = '0;
  logic         xret_credit;

  rcc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_flit     (in_flit),
    .in_ready    (in_ready),
    .rsp_valid   (rsp_valid),
    .rsp_flit    (rsp_flit),
    .rsp_ready   (rsp_ready),
    .xreq_valid  (xreq_valid),
    .xreq_flit   (xreq_flit),
    .xreq_credit (xreq_credit),
    .xret_valid  (xret_valid),
    .xret_flit   (xret_flit),
    .xret_credit (xret_credit)
  );

  // CLOCK
  // The 1.111 ns period does not halve on the 1 ps grid, so the phases are 555 and 556 ps.
  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  // EDGE COUNT
  // edges counts the rising edges since rst_n fell. Edge 1 is F, the first edge that samples rst_n low.
  logic [3:0] controls;
  int         edges = 0;
  int         release_edges = -1;
  bit         reset_applied = 1'b0;
  int         samples = 0;
  int         unknown_count = 0;
  int         active_count = 0;

  assign controls = {in_ready, rsp_valid, xreq_valid, xret_credit};

  always @(posedge clk) begin
    if (reset_applied) begin
      edges <= edges + 1;
    end
  end

  // SAMPLING
  // Outputs are read at the falling edge, half a cycle after the rising edge that set them.
  always @(negedge clk) begin
    if (reset_applied && edges >= 3) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown_count++;
        if (unknown_count + active_count <= REPORT_LIMIT) begin
          $display("RESET unknown after edge F+%0d: in_ready=%b rsp_valid=%b xreq_valid=%b xret_credit=%b",
                   edges - 1, in_ready, rsp_valid, xreq_valid, xret_credit);
        end
      end else if ((release_edges < 0 || edges <= release_edges + 3) && controls != '0) begin
        active_count++;
        if (unknown_count + active_count <= REPORT_LIMIT) begin
          $display("RESET high in reset after edge F+%0d: in_ready=%b rsp_valid=%b xreq_valid=%b xret_credit=%b",
                   edges - 1, in_ready, rsp_valid, xreq_valid, xret_credit);
        end
      end
    end
  end

  // STIMULUS
  // rst_n moves 0.3 ns after a rising edge, away from both clock edges.
  initial begin
    repeat (2) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    reset_applied = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    release_edges = edges;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;

    $display("RESET samples %0d unknown %0d high_in_reset %0d (edges F+2 to R+2 in reset, R+2 = F+%0d)",
             samples, unknown_count, active_count, release_edges + 2);
    if (samples < RESET_CYCLES + RUN_CYCLES - 3 || unknown_count != 0 || active_count != 0) begin
      $display("RESET FAIL");
      $fatal(1, "control outputs unknown or high in reset");
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
