`timescale 1ns/1ps
// Scan shift of the stitched rcc netlist, one pseudo-random stream per chain.
module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int MAX_CYCLES  = 8192;
  localparam int EXTRA_BITS  = 64;    // compared bits beyond the longest chain

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_ready;
  logic         rsp_valid;
  logic [95:0]  rsp_flit;
  logic         xreq_valid;
  logic [159:0] xreq_flit;
  logic         xret_credit;

  rcc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_flit     (160'b0),
    .in_ready    (in_ready),
    .rsp_valid   (rsp_valid),
    .rsp_flit    (rsp_flit),
    .rsp_ready   (1'b1),
    .xreq_valid  (xreq_valid),
    .xreq_flit   (xreq_flit),
    .xreq_credit (1'b0),
    .xret_valid  (1'b0),
    .xret_flit   (96'b0),
    .xret_credit (xret_credit)
  );

  // EXPECTED CHAINS
  // Length and inversion of each chain come from the netlist trace as +length<i> and +invert<i>.
  int         chain_length [CHAINS];
  int         chain_invert [CHAINS];
  int         longest = 0;
  int         cycles;
  logic [CHAINS-1:0] driven   [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [30:0] stream [CHAINS];
  int         failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int invert;
      length = 0;
      invert = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length));
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert));
      if (length < 1 || invert < 0 || invert > 1) begin
        $display("SCAN FAIL");
        $fatal(1, "plusargs length%0d and invert%0d are missing or invalid", chain, chain);
      end
      chain_length[chain] = length;
      chain_invert[chain] = invert;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      stream[chain] = 31'h1234567 + 31'(chain) * 31'h9e3779b;
    end
    cycles = 2 * longest + EXTRA_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL");
      $fatal(1, "a chain of %0d flops exceeds the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // SHIFT
    // 10 ns shift clock. scan_out is read and scan_in changes in the middle of the low phase.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain] = {stream[chain][29:0], stream[chain][30] ^ stream[chain][27]};
        driven[cycle][chain] = stream[chain][0];
      end
      scan_in = driven[cycle];
      #2.5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // COMPARE
    // The bit driven in cycle c is read in cycle c + length, inverted when the chain inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatches;
      int first_mismatch;
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
        logic expected;
        expected = driven[cycle - chain_length[chain]][chain] ^ chain_invert[chain][0];
        compared++;
        if (observed[cycle][chain] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      if (mismatches == 0 && compared >= longest) begin
        $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches 0 PASS",
                 chain, chain_length[chain], chain_invert[chain], compared);
      end else begin
        failed_chains++;
        $display("SCAN chain %0d length %0d invert %0d compared %0d mismatches %0d from cycle %0d FAIL",
                 chain, chain_length[chain], chain_invert[chain], compared, mismatches, first_mismatch);
      end
    end

    if (failed_chains != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains failed", failed_chains, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
