module rcc_idle_check (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [159:0] in_flit,
  input logic         in_ready,
  input logic         rsp_valid,
  input logic [95:0]  rsp_flit,
  input logic         rsp_ready,
  input logic         xret_valid
);

  // SETTLING BOUNDS IN EDGES
  localparam int RESET_SETTLE    = 12;    // internal reset end and the pools' prefetch fill
  localparam int PACKET_SETTLE   = 72;    // allocation at L2, then up to age 64 in the scanner's order
  localparam int RESULT_SETTLE   = 4;     // return register and ID check
  localparam int RESPONSE_SETTLE = 6;     // ID release and the ID pool's refill
  localparam int SPLIT_SETTLE    = 4;
  localparam int QUARANTINE      = 4096;
  localparam int UNIT_GATES      = 7;

  longint edge_count;
  longint last_reset;
  longint last_packet;
  longint last_result;
  longint last_response;
  longint last_split;
  int owed_responses;
  int owed_reads;
  bit traffic;

  bit settled;
  bit quiet;
  bit quarantine_over;
  bit split_idle;
  bit response_idle;
  int spell;
  longint spell_start;

  // FIGURES
  int gates = 0;
  int unit_gates = 0;
  longint quiet_edges;
  longint traffic_edges;
  longint split_edges;
  longint response_edges;
  longint longest_spell;

  bit split_clocked;
  bit response_clocked;
  int split_stretch;
  int response_stretch;
  int split_reported;
  int response_reported;

  // Work from before the last reset is cleared by it
  function automatic bit past(longint last, int bound);
    return last < last_reset || edge_count > last + bound;
  endfunction

  function automatic longint since(longint last);
    return edge_count - (last > last_reset ? last : last_reset);
  endfunction

  initial begin
    edge_count = 0;
    last_reset = 0;
    last_packet = 0;
    last_result = 0;
    last_response = 0;
    last_split = 0;
    owed_responses = 0;
    owed_reads = 0;
    traffic = 0;
    quiet = 0;
    spell = 0;
    spell_start = 0;
    quiet_edges = 0;
    traffic_edges = 0;
    split_edges = 0;
    response_edges = 0;
    longest_spell = 0;
    split_stretch = 0;
    response_stretch = 0;
    split_reported = 0;
    response_reported = 0;
  end

  // WORK AT THE PORTS
  // A packet accepted while the reset pin is low gets no response, so the counts restart with every reset.
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      last_reset = edge_count;
      owed_responses = 0;
      owed_reads = 0;
      traffic = 0;
    end else begin
      if (in_valid && in_ready) begin
        last_packet = edge_count;
        traffic = 1;
        if (in_flit[115:112] != 4'hE)
          owed_responses++;
        if (in_flit[115:112] == 4'hF)
          owed_reads++;
      end
      if (rsp_valid && rsp_ready) begin
        last_response = edge_count;
        owed_responses--;
        if (rsp_flit[91:88] == 4'hF)
          owed_reads--;
      end
    end
    if (xret_valid)
      last_result = edge_count;
    // Lists whose result is accepted and whose last response is not yet transferred
    if (rcc_tb.model.splitting.size() > 0)
      last_split = edge_count;

    // IDLE AT THIS EDGE
    settled = rst_n && edge_count > last_reset + RESET_SETTLE && past(last_result, RESULT_SETTLE);
    if (settled && owed_responses == 0 && !rsp_valid && past(last_packet, PACKET_SETTLE)
        && past(last_response, RESPONSE_SETTLE)) begin
      if (!quiet) begin
        spell++;
        spell_start = edge_count;
      end
      quiet = 1;
      quiet_edges++;
      if (traffic)
        traffic_edges++;
      if (edge_count - spell_start + 1 > longest_spell)
        longest_spell = edge_count - spell_start + 1;
    end else begin
      quiet = 0;
    end
    quarantine_over = edge_count > last_reset + QUARANTINE + RESET_SETTLE;

    // NO RESULT TO SPLIT, NO RESPONSE TO GIVE
    if (settled && past(last_split, SPLIT_SETTLE)) begin
      if (!split_idle)
        split_stretch++;
      split_idle = 1;
    end else begin
      split_idle = 0;
    end
    if (split_idle && owed_reads == 0 && !rsp_valid && past(last_response, RESPONSE_SETTLE)) begin
      if (!response_idle)
        response_stretch++;
      response_idle = 1;
    end else begin
      response_idle = 0;
    end
    if (split_idle && !quiet)
      split_edges++;
    if (response_idle && !quiet)
      response_edges++;
  end

  // SPLIT AND RESPONSE UNITS BETWEEN RESULTS
  // Idle spells are left to the check in every gate, so each miss is reported once.
  always @(posedge rcc_tb.dut.split_clock)
    split_clocked = 1'b1;

  always @(posedge rcc_tb.dut.response_clock)
    response_clocked = 1'b1;

  always @(negedge clk) begin
    if (split_clocked && split_idle && !quiet && split_reported != split_stretch) begin
      split_reported = split_stretch;
      rcc_tb.fail($sformatf("u_split_gate open with no list to split for %0d edges and no result for %0d edges",
                            since(last_split), since(last_result)));
    end
    if (response_clocked && response_idle && !quiet && response_reported != response_stretch) begin
      response_reported = response_stretch;
      rcc_tb.fail($sformatf("u_response_gate open with no response owed for %0d edges", since(last_response)));
    end
    split_clocked = 1'b0;
    response_clocked = 1'b0;
  end

  final begin
    $display("summary: every clock gate held closed at %0d idle edges in %0d spells, %0d of them after traffic, longest spell %0d",
             quiet_edges, spell, traffic_edges, longest_spell);
    $display("summary: split gate held closed at %0d edges and response gate at %0d edges outside the idle spells",
             split_edges, response_edges);
    if (gates == 0 || unit_gates != UNIT_GATES || quiet_edges == 0) begin
      $display("ERROR idle check: %0d clock gates watched, %0d of them unit gates, %0d idle edges", gates, unit_gates, quiet_edges);
      $display("BENCH FAIL");
    end
  end

endmodule

bind rcc_tb rcc_idle_check u_idle (.*);
