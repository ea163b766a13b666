`timescale 1ns/1ps

module rcc_tb;

  import rcc_model_pkg::*;
  import rcc_bench_pkg::*;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic in_valid;
  logic [159:0] in_flit;
  wire in_ready;
  wire rsp_valid;
  wire [95:0] rsp_flit;
  logic rsp_ready;
  wire xreq_valid;
  wire [159:0] xreq_flit;
  logic xreq_credit;
  logic xret_valid;
  logic [95:0] xret_flit;
  wire xret_credit;

  rcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_flit(in_flit),
    .in_ready(in_ready),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_ready(rsp_ready),
    .xreq_valid(xreq_valid),
    .xreq_flit(xreq_flit),
    .xreq_credit(xreq_credit),
    .xret_valid(xret_valid),
    .xret_flit(xret_flit),
    .xret_credit(xret_credit)
  );

  // BENCH STATE
  rcc_model model;
  rcc_random random;
  rcc_crossbar crossbar;
  string test;
  int seed;
  int errors;
  int reports_left;
  longint cycle;
  longint watchdog;
  bit trace;

  bit pin_low;
  bit reset_acted;
  bit epoch_closed;
  bit in_reset;
  bit in_quarantine;
  bit crossbar_live;
  longint fall_edge;
  longint rise_edge;
  longint first_credit_edge;
  int initial_credits;

  typedef struct {
    bit [159:0] flit;
    int gap;
  } item_t;

  item_t ingress_queue[$];
  int gap_left;
  int name_counter;
  int single_counter;
  longint transfers;

  int ready_mode;                      // 0 high, 1 low, 2 random, 3 on and off, 4 after valid
  int ready_percent;
  int ready_on;
  int ready_off;
  int ready_phase;

  bit rsp_pending;
  logic [95:0] rsp_last;

  bit result_valid;
  bit result_injected;
  logic [95:0] result_flit;

  typedef struct {
    int id;
    longint cycle;
    bit [63:0] value;
    bit accepted;
  } arrival_t;

  bit log_arrivals;
  arrival_t arrivals[$];

  bit window_open;
  longint window_transfers;
  bit drop_check;

  bit [11:0] hot_destination[16];
  bit [47:0] hot_address[16];
  int hot_count;

  function void fail(string text);
    errors++;
    if (reports_left > 0) begin
      reports_left--;
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function bit [159:0] noise();
    return {random.next(), random.next(), random.next()};
  endfunction

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    crossbar = new(random);
    model = new;
    errors = 0;
    reports_left = 40;
    cycle = 0;
    watchdog = 60000;
    pin_low = 0;
    reset_acted = 0;
    epoch_closed = 1;
    in_reset = 0;
    in_quarantine = 0;
    crossbar_live = 0;
    fall_edge = 0;
    rise_edge = 0;
    first_credit_edge = 0;
    initial_credits = 0;
    gap_left = 0;
    name_counter = 0;
    single_counter = 0;
    transfers = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_on = 1;
    ready_off = 0;
    ready_phase = 0;
    rsp_pending = 0;
    rsp_last = '0;
    window_open = 0;
    window_transfers = 0;
    drop_check = 0;
    log_arrivals = 0;
    hot_count = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    in_valid = 1'b0;
    in_flit = '0;
    rsp_ready = 1'b0;
    xreq_credit = 1'b0;
    xret_valid = 1'b0;
    xret_flit = '0;
    result_valid = 1'b0;
    result_injected = 1'b0;
    result_flit = '0;
  end

  // EDGE MONITOR, CROSSBAR AND DRIVERS
  // Every check reads the values that the design sampled at this edge, and every input for the next
  // edge is driven with a nonblocking assignment.
  always @(posedge clk) begin
    bit transfer;
    bit accepted;
    bit [63:0] fetched;
    bit [63:0] value;
    int id;
    item_t item;

    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog));
      finish_run();
    end

    // RESET PIN
    if (!rst_n && !pin_low) begin
      pin_low = 1;
      fall_edge = cycle;
      epoch_closed = 0;
      crossbar.reset();
    end else if (rst_n && pin_low) begin
      pin_low = 0;
      rise_edge = cycle;
      crossbar.reset_end(cycle);
      initial_credits = 0;
      first_credit_edge = 0;
    end
    if (pin_low && cycle >= fall_edge + 4)
      reset_acted = 1;
    in_reset = reset_acted && cycle >= fall_edge + 4 && (pin_low || cycle <= rise_edge + 3);
    in_quarantine = reset_acted && cycle >= fall_edge + 4 && (pin_low || cycle <= rise_edge + 4096);
    crossbar_live = reset_acted && !pin_low && cycle > rise_edge + 2 && cycle >= fall_edge + 4;
    if (!epoch_closed && cycle >= fall_edge + 4) begin
      model.finish_epoch(cycle, 0);
      epoch_closed = 1;
    end

    transfer = 0;
    if (reset_acted) begin
      // CONTROL OUTPUTS
      if ($isunknown({in_ready, rsp_valid, xreq_valid, xret_credit}))
        fail($sformatf("control output unknown: in_ready %b rsp_valid %b xreq_valid %b xret_credit %b",
                       in_ready, rsp_valid, xreq_valid, xret_credit));
      if (in_reset && (in_ready || rsp_valid || xreq_valid || xret_credit))
        fail($sformatf("output high in reset: in_ready %b rsp_valid %b xreq_valid %b xret_credit %b",
                       in_ready, rsp_valid, xreq_valid, xret_credit));
      if (in_quarantine && in_ready)
        fail($sformatf("in_ready high %0d cycles after the reset pin rose, inside the 4096-cycle quarantine", cycle - rise_edge));

      // INGRESS
      transfer = in_valid && in_ready;
      if (transfer) begin
        if (trace)
          $display("trace %0d in %h", cycle, in_flit);
        model.ingress(in_flit, cycle);
        transfers++;
        if (window_open)
          window_transfers++;
      end
      if (drop_check && in_valid && !in_ready && !in_quarantine) begin
        model.drop_cycles.push_back(cycle);
      end

      // RESULTS, BEFORE THE RESPONSES OF THE SAME EDGE
      if (xret_valid) begin
        if (trace)
          $display("trace %0d xret id %0d value %h must accept %0d", cycle, xret_flit[70:64], xret_flit[63:0],
                   model.holder.exists(int'(xret_flit[70:64])) && !model.holder[int'(xret_flit[70:64])].accepted);
        accepted = model.crossbar_result(int'(xret_flit[70:64]), xret_flit[63:0], cycle);
        if (log_arrivals)
          arrivals.push_back(arrival_t'{int'(xret_flit[70:64]), cycle, xret_flit[63:0], accepted});
      end

      // RESPONSES
      if (rsp_valid && rsp_ready) begin
        if ($isunknown(rsp_flit))
          fail($sformatf("rsp_flit unknown: %h", rsp_flit));
        if (trace)
          $display("trace %0d rsp %h", cycle, rsp_flit);
        model.response(rsp_flit, cycle);
      end
      if (rsp_pending && !pin_low && cycle > fall_edge + 5 && (!rsp_valid || rsp_flit !== rsp_last))
        fail($sformatf("response changed before its transfer: rsp_valid %b rsp_flit %h, held %h", rsp_valid, rsp_flit, rsp_last));
      rsp_pending = rsp_valid && !rsp_ready && !in_reset;
      rsp_last = rsp_flit;

      // CROSSBAR REQUESTS
      if (xreq_valid && crossbar_live) begin
        if ($isunknown(xreq_flit))
          fail($sformatf("xreq_flit unknown: %h", xreq_flit));
        if (crossbar.request_credits == 0)
          fail("xreq_valid with no request credit");
        else
          crossbar.request_credits--;
        fetched = crossbar.receive(xreq_flit, cycle);
        if (trace)
          $display("trace %0d xreq %h fetched %h", cycle, xreq_flit, fetched);
        model.crossbar_request(xreq_flit, cycle, fetched);
      end
      if (xreq_credit && crossbar_live)
        crossbar.request_credits++;

      // RESULT CREDITS
      if (xret_credit && crossbar_live) begin
        crossbar.result_credits++;
        if (crossbar.result_credits > 8)
          fail($sformatf("xret_credit raises the crossbar's result credits to %0d", crossbar.result_credits));
        if (first_credit_edge == 0) begin
          first_credit_edge = cycle;
          if (cycle < rise_edge + 16)
            fail($sformatf("first result credit %0d cycles after the reset pin rose", cycle - rise_edge));
        end
        if (cycle <= rise_edge + 50)
          initial_credits++;
      end
      if (crossbar_live && cycle == rise_edge + 50 && initial_credits != 8)
        fail($sformatf("%0d initial result credits by 50 cycles after reset, expected 8", initial_credits));

      model.tick(cycle, rsp_ready);
    end

    // DRIVE INGRESS
    if (transfer || !in_valid) begin
      if (!reset_acted) begin
        in_valid <= 1'b0;
        in_flit <= noise();
      end else if (gap_left > 0) begin
        gap_left--;
        in_valid <= 1'b0;
        in_flit <= noise();
      end else if (ingress_queue.size() > 0) begin
        item = ingress_queue.pop_front();
        if (item.gap > 0) begin
          gap_left = item.gap - 1;
          in_valid <= 1'b0;
          in_flit <= noise();
        end else begin
          in_valid <= 1'b1;
          in_flit <= item.flit;
        end
      end else begin
        in_valid <= 1'b0;
        in_flit <= noise();
      end
    end

    // DRIVE READY
    case (ready_mode)
      0: rsp_ready <= 1'b1;
      1: rsp_ready <= 1'b0;
      2: rsp_ready <= random.chance(ready_percent);
      4: rsp_ready <= rsp_valid;
      default: begin
        ready_phase = (ready_phase + 1) % (ready_on + ready_off);
        rsp_ready <= ready_phase < ready_on;
      end
    endcase

    // DRIVE CREDITS, RESULTS AT THE FALLING EDGE
    xreq_credit <= crossbar_live && crossbar.grant(cycle);
    if (crossbar_live && crossbar.pick(cycle, id, value, result_injected)) begin
      result_valid = 1'b1;
      result_flit = {25'(random.next()), 7'(id), value};
    end else begin
      result_valid = 1'b0;
      result_flit = 96'(noise());
    end
  end

  always @(negedge clk) begin
    if (result_valid && result_injected && xreq_valid && xreq_flit[122:116] == result_flit[70:64]) begin
      crossbar.withdraw();
      result_valid = 1'b0;
    end
    xret_valid <= result_valid;
    xret_flit <= result_flit;
  end

  // REQUESTS
  function automatic bit [159:0] make_flit(bit [3:0] opcode, bit [11:0] destination, bit [47:0] address, bit [63:0] operand);
    bit [23:0] name;
    name = 24'(name_counter);
    name_counter++;
    return {8'(random.next()), destination, name[23:12], name[11:0], opcode, address, operand};
  endfunction

  function automatic void push_request(bit [3:0] opcode, bit [11:0] destination, bit [47:0] address, bit [63:0] operand);
    item_t item;
    item.flit = make_flit(opcode, destination, address, operand);
    item.gap = 0;
    ingress_queue.push_back(item);
  endfunction

  function automatic void push_gap(int length);
    item_t item;
    item.flit = '0;
    item.gap = length;
    if (length > 0)
      ingress_queue.push_back(item);
  endfunction

  function automatic bit [63:0] add_operand();
    return 64'(random.range(1, 1000));
  endfunction

  function automatic void push_add(bit [11:0] destination, bit [47:0] address);
    push_request(random.chance(15) ? 4'h3 : 4'h2, destination, address, add_operand());
  endfunction

  function automatic void push_single(bit [3:0] opcode, bit [11:0] destination, bit [47:0] address);
    single_counter++;
    push_request(opcode, destination, address, {40'(random.next()), 24'(single_counter * 24'h9E_3779)});
  endfunction

  function automatic void push_write(int index, bit [63:0] data);
    bit [47:0] address;
    address = 48'(random.next());
    address[5:3] = 3'(index);
    push_request(4'hE, 12'(random.next()), address, data);
  endfunction

  function automatic void push_read(int index);
    bit [47:0] address;
    address = 48'(random.next());
    address[5:3] = 3'(index);
    push_request(4'hF, 12'(random.next()), address, random.next());
  endfunction

  // KEYS
  function automatic bit [47:0] key_address(bit [11:0] destination, int set, int line);
    return {38'(line), 7'(set) ^ destination[6:0], 3'b000};
  endfunction

  function automatic void choose_hot(int count, int line);
    hot_count = count;
    for (int i = 0; i < count; i++) begin
      hot_destination[i] = {4'(i), 8'(17 * i + line)};
      hot_address[i] = key_address(hot_destination[i], 9 * i + 3, line + i);
    end
  endfunction

  function automatic bit [47:0] cold_address(bit [7:0] region);
    return {region, 37'(random.next()), 3'b000};
  endfunction

  function automatic bit [3:0] other_opcode();
    bit [3:0] codes[10] = '{4'h0, 4'h0, 4'h0, 4'h1, 4'h4, 4'h5, 4'h7, 4'h9, 4'hB, 4'hD};
    return codes[random.range(0, 9)];
  endfunction

  // TRAFFIC MIXES
  // Stores and swaps go to a region of their own, so that every word that receives adds keeps the
  // serial order that the response values are checked against.
  function automatic void push_mix(int hot_percent, int config_percent);
    int pick;
    int counter;
    pick = random.range(0, 99);
    counter = random.range(0, hot_count - 1);
    if (pick < hot_percent)
      push_add(hot_destination[counter], hot_address[counter]);
    else if (pick < hot_percent + 4)
      push_single(4'h0, hot_destination[counter], hot_address[counter]);
    else if (pick < hot_percent + 10)
      push_single(other_opcode(), 12'(random.next()), cold_address(8'hC3));
    else if (pick < hot_percent + 15)
      push_add(hot_destination[counter], hot_address[counter] | 48'(random.range(1, 7)));
    else if (pick < 100 - config_percent)
      push_add(12'(random.next()), cold_address(8'hA7));
    else if (random.chance(70))
      push_read(random.range(0, 7));
    else if (random.chance(50))
      push_write(0, 64'(random.range(0, 140)));
    else
      push_write(1, random.chance(50) ? 64'hFFFF : 64'(random.next()));
  endfunction

  // SCENARIO STEPS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic keep_fed(int count, int hot_percent, int config_percent);
    repeat (count) begin
      while (ingress_queue.size() < 4)
        push_mix(hot_percent, config_percent);
      @(negedge clk);
    end
  endtask

  task automatic wait_ingress();
    longint start;
    start = cycle;
    while (ingress_queue.size() > 0 || gap_left > 0 || in_valid) begin
      if (cycle > start + 20000) begin
        fail($sformatf("ingress: %0d requests still queued after 20000 cycles", ingress_queue.size()));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic drain(int limit);
    longint start;
    ready_mode = 0;
    crossbar.withhold = 0;
    crossbar.hold = 0;
    wait_ingress();
    start = cycle;
    while ((model.idle() > 0 || crossbar.busy()) && cycle < start + limit)
      @(negedge clk);
    if (model.idle() > 0 || crossbar.busy()) begin
      fail($sformatf("drain: %0d requests or IDs still waiting after %0d cycles, %0d results at the crossbar",
                     model.idle(), limit, crossbar.pending.size()));
      finish_run();
    end
    cycles(24);
    if (crossbar.result_credits != 8)
      fail($sformatf("after the drain the crossbar holds %0d result credits, expected 8", crossbar.result_credits));
  endtask

  // IDLE UNDER THE PRESENT RESPONSE PORT
  task automatic settle(int limit);
    longint start;
    start = cycle;
    while ((ingress_queue.size() > 0 || gap_left > 0 || in_valid || model.idle() > 0 || crossbar.busy()) && cycle < start + limit)
      @(negedge clk);
    if (model.idle() > 0 || crossbar.busy()) begin
      fail($sformatf("%0d requests or IDs still waiting %0d cycles into a quiet spell with response port mode %0d",
                     model.idle(), limit, ready_mode));
      finish_run();
    end
  endtask

  task automatic pulse_reset(int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    cycles(1);
  endtask

  task automatic await_open();
    while (!(in_ready && cycle > rise_edge + 4096)) begin
      if (cycle > rise_edge + 4400) begin
        fail("in_ready still low 4400 cycles after reset");
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic set_window(int value);
    push_write(0, 64'(value));
  endtask

  task automatic note(string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  function automatic void finish_run();
    model.finish_epoch(cycle, !pin_low);
    $display("summary: %0d requests, %0d responses, %0d crossbar requests, %0d members, %0d merged lists, largest %0d",
             model.total_requests, model.total_responses, model.total_lists, model.total_members,
             model.merged_lists, model.largest_list);
    $display("summary: results %0d accepted, %0d dropped; sent %0d duplicates, %0d unknown, %0d stale, %0d withdrawn",
             model.accepted_results, model.dropped_results, crossbar.duplicates_sent, crossbar.unknown_sent,
             crossbar.stale_sent, crossbar.withdrawn);
    $display("summary: %0d list IDs sent again before the last response of their previous list", model.early_reuse);
    $display("summary: longest wait of a further member %0d ready cycles", model.longest_wait);
    $display("summary: %0d outcomes checked, %0d resource outcomes excused, %0d first responses timed, %0d in_ready drops checked",
             model.checked_requests, model.excused_outcomes, model.first_checked, model.drops_checked);
    $display("summary: %0d requests found a set proven full", model.full_proven);
    $display("summary: round-robin turns checked for %0d closes, %0d first responses and %0d walks, most overtaken %0d, %0d and %0d",
             model.turns_checked[0], model.turns_checked[1], model.turns_checked[2],
             model.most_overtaken[0], model.most_overtaken[1], model.most_overtaken[2]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench errors, %0d model errors", errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // TESTS
  task automatic run_workload();
    longint start;
    real busy_start;
    real idle_start;
    choose_hot(8, 40);
    keep_fed(1, 78, 0);
    await_open();
    while (!(in_valid && in_ready))
      @(negedge clk);
    @(posedge clk);
    #(period_ns / 4.0);
    start = cycle;
    busy_start = $realtime;
    window_open = 1;
    keep_fed(10000, 78, 0);
    window_open = 0;
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", $realtime);
    $display("FIGURE requests_per_cycle %0.4f", real'(window_transfers) / real'(cycle - start));
    drain(4000);
    idle_start = $realtime;
    cycles(2000);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // R2: BACK-TO-BACK ADDS ACROSS A WINDOW BOUNDARY
  task automatic burst(int length, int window_value, int offset, int line);
    bit [11:0] destination;
    bit [47:0] address;
    destination = 12'(random.next());
    address = key_address(destination, random.range(0, 127), line);
    push_add(destination, address);
    push_gap(window_value - 1 + offset);
    repeat (length)
      push_add(destination, address);
    push_gap(2);
  endtask

  task automatic run_windows();
    bit [11:0] destination;
    await_open();
    note("R2 bursts of 1 to 70 adds after a window boundary, window 16");
    for (int length = 1; length <= 70; length++) begin
      burst(length, 16, (length % 4) - 2, 1000 + length);
      wait_ingress();
    end
    drain(3000);

    note("bursts at window 64 and window 8");
    set_window(64);
    for (int k = 0; k < 9; k++) begin
      int lengths[9] = '{1, 3, 4, 8, 62, 63, 64, 65, 70};
      burst(lengths[k], 64, (k % 3) - 1, 2000 + k);
      wait_ingress();
    end
    set_window(8);
    for (int length = 1; length <= 20; length += 3) begin
      burst(length, 8, (length % 3) - 1, 3000 + length);
      wait_ingress();
    end
    drain(3000);

    note("window changes between 8 and 64 under traffic to six counters");
    choose_hot(6, 50);
    set_window(64);
    for (int phase = 0; phase < 14; phase++) begin
      keep_fed(random.range(20, 70), 90, 0);
      case (phase % 4)
        0: set_window(8);
        1: set_window(64);
        2: begin
          set_window(8);
          push_add(hot_destination[0], hot_address[0]);
          push_add(hot_destination[1], hot_address[1]);
          set_window(64);
        end
        default: begin
          set_window(64);
          push_add(hot_destination[2], hot_address[2]);
          set_window(8);
          push_add(hot_destination[2], hot_address[2]);
          set_window(64);
        end
      endcase
      push_read(0);
    end
    keep_fed(100, 90, 0);
    drain(3000);

    // The allocation pointer is common to all sets, so the list opened at the start of a round
    // moves the ways that the old list and its neighbours take in every set
    note("S2: an expired match in every set, the window raised right behind it, eight rounds");
    set_window(64);
    for (int round = 0; round < 8; round++) begin
      destination = 12'(random.next());
      push_request(4'h3, destination, key_address(destination, random.range(0, 127), 4000 + round), add_operand());
      for (int set = 0; set < 128; set++) begin
        expired_match(set, 5000 + 8 * (128 * round + set));
        if (ingress_queue.size() > 40)
          wait_ingress();
      end
    end
    wait_ingress();
    drain(3000);

    rescan_stream();
  endtask

  // KEY BACK ONE CYCLE AFTER THE SCANNER'S MARK
  // The scanner's mark reaches the entry state one edge after its age test, so a request W + 1
  // cycles behind the first member still finds the entry OPEN at L1. Its expired match then marks a
  // list that is already CLOSING, which must not raise a second close. Four keys of two members
  // each fill one period of W + 1 cycles. Results come back after about 230 to 290 cycles, so the
  // list IDs in use climb to the top of the pool and every ID takes its turn.
  localparam int RESCAN_WINDOW  = 8;
  localparam int RESCAN_PERIODS = 150;

  task automatic rescan_stream();
    bit [11:0] destination[4];
    bit [47:0] address[4];
    word_t words[4];
    bit arrived[4][longint];
    bit covered[128];
    longint start;
    longint opened;
    int count;
    string missing;

    note($sformatf("S2: keys back one cycle after the scanner marked their lists, window %0d, every list ID", RESCAN_WINDOW));
    set_window(RESCAN_WINDOW);
    push_write(1, 64'hFFFF);
    push_gap(20);
    wait_ingress();
    for (int k = 0; k < 4; k++) begin
      destination[k] = {4'(k + 8), 8'(67 * k + 29)};
      address[k] = key_address(destination[k], 32 * k + 11, 9000 + k);
      words[k] = word_of(destination[k], address[k]);
    end
    start = cycle;
    for (int phase = 0; phase < 2; phase++) begin
      crossbar.latency_min = phase == 0 ? 230 : 260;
      crossbar.latency_max = phase == 0 ? 250 : 290;
      repeat (RESCAN_PERIODS) begin
        for (int k = 0; k < 4; k++)
          repeat (2)
            push_request(4'h2, destination[k], address[k], add_operand());
        push_gap(RESCAN_WINDOW + 1 - 8);
      end
      while (ingress_queue.size() > 16)
        @(negedge clk);
    end
    wait_ingress();
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    drain(3000);

    // Every list ID must have held a two-member list whose key came back at age W + 1 and not at W
    foreach (model.requests[i])
      if (model.requests[i].cycle > start)
        for (int k = 0; k < 4; k++)
          if (model.requests[i].word == words[k])
            arrived[k][model.requests[i].cycle] = 1;
    foreach (model.lists[i])
      if (model.lists[i].members.size() == 2 && model.lists[i].members[0].cycle > start) begin
        opened = model.lists[i].members[0].cycle;
        for (int k = 0; k < 4; k++)
          if (model.lists[i].word == words[k] && arrived[k].exists(opened + RESCAN_WINDOW + 1) &&
              !arrived[k].exists(opened + RESCAN_WINDOW))
            covered[model.lists[i].id] = 1;
      end
    count = 0;
    missing = "";
    for (int id = 0; id < 128; id++)
      if (covered[id])
        count++;
      else
        missing = {missing, $sformatf(" %0d", id)};
    note($sformatf("S2: %0d of 128 list IDs had their key back one cycle after the scanner's mark", count));
    if (count < 128)
      fail($sformatf("S2: list IDs without a key back one cycle after the scanner's mark:%s", missing));
  endtask

  // EXPIRED MATCH IN ONE SET
  // Older lists stand ahead in the scanner's order, so the key's old list is marked at L1 by the
  // request that finds it expired under window 8. The window is back at 64 two packets later, and
  // the old list would pass its age test again if its entry were still OPEN. The two neighbours
  // opened shortly before the short window must still take their joins. Opening members carry
  // opcode 4'h3, so that a list of one member is told apart from a single request.
  task automatic expired_match(int set, int line);
    bit [11:0] destination[4];
    bit [47:0] address[4];
    for (int k = 0; k < 4; k++) begin
      destination[k] = {4'(k), 8'(53 * set + 19 * k + line)};
      address[k] = key_address(destination[k], k == 3 ? (set + 64) & 127 : set, line + k);
    end
    push_request(4'h3, destination[3], address[3], add_operand());
    push_request(4'h3, destination[0], address[0], add_operand());
    push_gap(9);
    push_request(4'h3, destination[1], address[1], add_operand());
    push_request(4'h3, destination[2], address[2], add_operand());
    set_window(8);
    push_request(4'h3, destination[0], address[0], add_operand());
    set_window(64);
    push_add(destination[0], address[0]);
    push_add(destination[0], address[0]);
    push_add(destination[1], address[1]);
    push_add(destination[2], address[2]);
  endtask

  // R1 AND R7: PATTERNS THAT MUST NOT DROP IN_READY
  task automatic run_throughput();
    bit [11:0] destination;
    bit [47:0] address;
    int forced;
    await_open();
    crossbar.latency_min = 40;
    crossbar.latency_max = 44;

    note("R1: window 8, counter X in set 5 for 8 cycles, then a new counter every cycle");
    set_window(8);
    push_gap(20);
    wait_ingress();
    drop_check = 1;
    destination = 12'h105;
    repeat (8)
      push_add(destination, key_address(destination, 5, 77));
    for (int i = 0; i < 600; i++) begin
      destination = 12'(random.next());
      push_add(destination, key_address(destination, i % 128, 4000 + i));
      if (ingress_queue.size() > 8)
        @(negedge clk);
    end
    wait_ingress();
    drop_check = 0;
    drain(3000);

    note("R7: window 64, 21 counters in 21 sets, round robin");
    crossbar.latency_max = 50;
    set_window(64);
    push_gap(20);
    wait_ingress();
    drop_check = 1;
    for (int i = 0; i < 1400; i++) begin
      destination = 12'(21 * (i % 21) + 3);
      push_add(destination, key_address(destination, 5 * (i % 21) + 1, 90));
      if (ingress_queue.size() > 8)
        @(negedge clk);
    end
    wait_ingress();
    drop_check = 0;
    drain(3000);

    // The first list and the hot counter's list take the same way, because three lists open
    // between them and the allocation pointer is common to all sets. The first list expires while
    // the hot counter joins every cycle, so its close waits for the accumulator port until forced.
    note("R7: a close blocked by joins to its way for 16 cycles, then forced");
    push_gap(20);
    destination = 12'h2D7;
    push_request(4'h3, destination, key_address(destination, 10, 70), add_operand());
    push_gap(36);
    for (int k = 0; k < 3; k++) begin
      destination = 12'(12'h1A0 + k);
      push_request(4'h3, destination, key_address(destination, 20 + 10 * k, 71 + k), add_operand());
    end
    destination = 12'h3E5;
    address = key_address(destination, 50, 75);
    repeat (64)
      push_request(4'h3, destination, address, add_operand());
    wait_ingress();
    drain(3000);
    forced = 0;
    foreach (model.lists[i])
      if (model.lists[i].word == word_of(destination, address) && model.lists[i].opcode == 4'h3)
        forced++;
    note($sformatf("R7: %0d joins of the hot counter sent single by a forced close", forced));
    if (forced == 0)
      fail("R7: no join of the hot counter went single, so the two lists did not share a way or the blocked close was never forced");

    close_way_choice();
  endtask

  // WAY CHOICE BESIDE A WAITING CLOSE
  // Key 3 (A) opens after keys 0 to 2 have taken the next three ways of set 60, and key 4 (J) opens
  // in set 60 20 cycles later, so both take the same way. Keys 5 to 7 open in empty sets at cycles
  // 55 to 57 and bring the allocation pointer back to that way. J joins every cycle from 58, so the
  // close of A waits at the head from cycle 67 and would be forced at 83. Key 8 (N) opens in an empty
  // set at cycle 75 and joins every cycle up to 114. N must take another way. In A's way its joins
  // would hold the close of J (head at 87) until forced, and one request of N would go single. The
  // lists of keys 5 to 7 reach the head at 122, after the last join of N. Cycles count from A's
  // transfer and hold only while in_ready stays high, so the step checks its own spacing first.
  task automatic close_way_choice();
    int sets[9] = '{60, 60, 60, 70, 60, 80, 90, 100, 110};
    bit [11:0] destination[9];
    bit [47:0] address[9];
    longint opened[9];
    int lists[9];
    int members[9];
    longint sent;

    sent = 0;
    note("R7: a new key opens while a close waits at the head, blocked by joins to its way");
    set_window(64);
    push_gap(20);
    for (int k = 0; k < 9; k++) begin
      destination[k] = {4'(k + 4), 8'(29 * k + 7)};
      address[k] = key_address(destination[k], sets[k], 120 + k);
      opened[k] = -1;
      lists[k] = 0;
      members[k] = 0;
    end
    for (int k = 0; k < 4; k++)
      push_request(4'h2, destination[k], address[k], add_operand());
    push_gap(19);
    push_request(4'h2, destination[4], address[4], add_operand());
    push_gap(34);
    for (int k = 5; k < 8; k++)
      push_request(4'h2, destination[k], address[k], add_operand());
    repeat (17)
      push_request(4'h2, destination[4], address[4], add_operand());
    repeat (40)
      push_request(4'h2, destination[8], address[8], add_operand());
    wait_ingress();
    drain(3000);

    // Port events of each key
    foreach (model.requests[i])
      for (int k = 0; k < 9; k++)
        if (opened[k] < 0 && model.requests[i].word == word_of(destination[k], address[k]))
          opened[k] = model.requests[i].cycle;
    foreach (model.lists[i])
      for (int k = 0; k < 9; k++)
        if (model.lists[i].word == word_of(destination[k], address[k])) begin
          lists[k]++;
          members[k] += model.lists[i].members.size();
          if (k == 3)
            sent = model.lists[i].sent_cycle;
        end
    note($sformatf("R7: J and N opened %0d and %0d cycles after A, the merged add of A was sent %0d cycles after N opened",
                   opened[4] - opened[3], opened[8] - opened[3], sent - opened[8]));
    note($sformatf("R7: N went out as %0d crossbar requests for %0d members, J as %0d for %0d",
                   lists[8], members[8], lists[4], members[4]));
    if (opened[4] - opened[3] != 20 || opened[8] - opened[3] != 75) begin
      fail("R7 way choice: J or N did not open 20 and 75 cycles after A, so the step's timing did not hold");
      return;
    end
    // The merged add of A leaves 5 cycles after N's transfer when N's allocation frees the port, about
    // 13 when the close is forced and before N when J does not share its way
    if (lists[3] != 1 || sent <= opened[8] || sent > opened[8] + 8) begin
      fail("R7 way choice: the close of A did not wait at the head, blocked by J, until N opened");
      return;
    end

    // Way of N
    if (lists[8] != 1 || members[8] != 40)
      fail($sformatf("R7 way choice: N went out as %0d crossbar requests, so its list took the way of the head close candidate and its joins held a close of that way until forced",
                     lists[8]));
  endtask

  task automatic run_config();
    bit [11:0] destination;
    bit [47:0] address;
    int windows[14] = '{0, 1, 7, 8, 9, 16, 63, 64, 65, 100, 127, 128, 200, 255};
    await_open();

    note("every register at its reset value");
    for (int index = 0; index < 8; index++)
      push_read(index);
    note("writes and reads of every register, window values out of range");
    foreach (windows[i]) begin
      set_window(windows[i]);
      push_read(0);
    end
    push_write(0, 64'hFFFF_FFFF_FFFF_FF88);
    push_read(0);
    push_write(1, 64'h1234_5678_9ABC_DEF0);
    push_read(1);
    push_write(1, 64'h0);
    push_read(1);
    push_read(0);
    for (int index = 2; index < 8; index++) begin
      push_write(index, random.next());
      push_read(index);
    end
    push_read(1);
    push_write(1, 64'hFFFF);
    push_read(1);
    push_gap(5);
    push_read(0);
    push_gap(3);
    set_window(33);
    push_read(0);
    wait_ingress();
    drain(2000);

    note("a class disabled and enabled again with windows open");
    set_window(64);
    choose_hot(8, 70);
    for (int i = 0; i < 40; i++)
      push_add(hot_destination[i % 8], hot_address[i % 8]);
    push_write(1, 64'hFFFF & ~(64'h1 << hot_destination[3][11:8]) & ~(64'h1 << hot_destination[5][11:8]));
    for (int i = 0; i < 40; i++)
      push_add(hot_destination[i % 8], hot_address[i % 8]);
    push_read(1);
    push_write(1, 64'hFFFF);
    for (int i = 0; i < 24; i++)
      push_add(hot_destination[i % 8], hot_address[i % 8]);
    push_write(1, 64'h0);
    for (int i = 0; i < 16; i++)
      push_add(hot_destination[i % 8], hot_address[i % 8]);
    push_write(1, 64'hFFFF);
    wait_ingress();
    drain(2000);

    note("full set: six keys in set 9, the fifth and sixth with opcode 4'h3");
    set_window(64);
    for (int round = 0; round < 3; round++) begin
      for (int key = 0; key < 6; key++) begin
        destination = 12'(16 * key + 5);
        address = key_address(destination, 9, 500 + key);
        push_request(key >= 4 ? 4'h3 : 4'h2, destination, address, add_operand());
      end
      push_gap(3);
    end
    push_gap(80);
    note("singles: unaligned adds, other opcodes, reserved bits");
    for (int i = 0; i < 60; i++) begin
      destination = 12'(random.next());
      address = cold_address(8'hA1);
      case (i % 4)
        0: push_add(destination, address | 48'(random.range(1, 7)));
        1: push_single(other_opcode(), destination, cold_address(8'hC1));
        2: push_add(destination, address);
        default: push_single(4'h0, destination, address);
      endcase
    end
    note("a counter that wraps past 2**64");
    destination = 12'h0A5;
    address = key_address(destination, 77, 9);
    crossbar.preset(word_of(destination, address), 64'hFFFF_FFFF_FFFF_F000);
    for (int i = 0; i < 40; i++) begin
      push_add(destination, address);
      if (i % 5 == 4)
        push_gap(30);
    end
    wait_ingress();
    drain(2000);

    note("an allocation behind one, two or three lists of its set, from every start of the way rotation, window 32");
    set_window(32);
    push_write(1, 64'hFFFF);
    for (int pattern = 0; pattern < 12; pattern++)
      way_rotation(1 + pattern / 4, pattern);
  endtask

  // WAY ROTATION
  // An allocation takes the first free way from one pointer common to all sets, starting after the
  // way of the last allocation. The set takes one to three lists from the pointer on, lists in empty
  // sets bring the pointer back to the first of them, and the next key of the set must then take the
  // way after the last. A wrong way overwrites an open list, whose join then opens a list of its own
  // and whose merged add carries another key's sum. Each pattern moves the pointer on by one way, so
  // four patterns with the same count start once from every way. Every list has closed before a
  // pattern starts, because a waiting close would steer the allocation away from its way.
  task automatic way_rotation(int taken, int pattern);
    bit [11:0] destination[4];
    bit [47:0] address[4];
    bit [11:0] filler;
    int set;
    set = (29 * pattern + 5) & 127;
    for (int k = 0; k <= taken; k++) begin
      destination[k] = {4'(k + 4), 8'(13 * pattern + 3 * k)};
      address[k] = key_address(destination[k], set, 800000 + 8 * pattern + k);
    end
    for (int k = 0; k < taken; k++)
      push_request(4'h2, destination[k], address[k], add_operand());
    for (int k = 0; k < 2 * (4 - taken); k++) begin
      if (k == 4 - taken)
        push_request(4'h2, destination[taken], address[taken], add_operand());
      filler = {4'(k + 8), 8'(11 * pattern + k)};
      push_request(4'h2, filler, key_address(filler, (set + 16 * (k + 1)) & 127, 810000 + 8 * pattern + k), add_operand());
    end
    for (int k = 0; k <= taken; k++)
      push_request(4'h2, destination[k], address[k], add_operand());
    wait_ingress();
    drain(3000);
  endtask

  // R3 EVIDENCE
  // At one request per cycle a list of the counter ends before its window only when its join took
  // the last pool slot, or when the next request was sent single.
  task automatic check_pool_closes(word_t word, int window_value);
    rcc_list sorted[$];
    int early;
    foreach (model.lists[i])
      if (model.lists[i].word == word && model.lists[i].members.size() > 0)
        sorted.push_back(model.lists[i]);
    sorted.sort() with (item.members[0].cycle);
    early = 0;
    for (int i = 1; i < sorted.size(); i++)
      if (sorted[i].members[0].cycle - sorted[i - 1].members[0].cycle < window_value)
        early++;
    note($sformatf("R3: %0d lists of the counter, %0d of them ended before the window", sorted.size(), early));
    if (early == 0)
      fail("R3: no list of the counter ended before its window, so the slot pool never ran out");
  endtask

  // R5 EVIDENCE
  // The single's result must arrive while members of the long list still wait behind the response
  // channel, and its response must still leave within 8 edges.
  task automatic check_behind_queue(word_t word, bit [11:0] single_destination);
    rcc_list long_list;
    rcc_list single;
    int waiting;
    foreach (model.lists[i]) begin
      if (model.lists[i].word == word && model.lists[i].members.size() == 64)
        long_list = model.lists[i];
      if (!model.lists[i].add && model.lists[i].destination == single_destination)
        single = model.lists[i];
    end
    if (long_list == null || single == null || single.members.size() == 0) begin
      fail("R5: the 64-member list or the single request behind it is missing");
      return;
    end
    waiting = 0;
    foreach (long_list.members[k])
      if (long_list.members[k].answer_cycle > single.accept_cycle)
        waiting++;
    note($sformatf("R5: result accepted at edge %0d with %0d members waiting, first response at edge %0d",
                   single.accept_cycle, waiting, single.members[0].answer_cycle));
    if (waiting < 8)
      fail($sformatf("R5: only %0d members of the long list waited when the single's result arrived, expected a full response queue", waiting));
    if (single.members[0].answer_cycle > single.accept_cycle + 8)
      fail($sformatf("R5: first response %0d edges after its result", single.members[0].answer_cycle - single.accept_cycle));
  endtask

  // Merged adds carry opcode 4'h2 and single requests keep the 4'h3 of this counter
  task automatic check_last_slot(word_t word);
    rcc_list sorted[$];
    int claimed;
    foreach (model.lists[i])
      if (model.lists[i].word == word && model.lists[i].opcode == 4'h2)
        sorted.push_back(model.lists[i]);
    sorted.sort() with (item.members[0].cycle);
    claimed = 0;
    foreach (sorted[i]) begin
      claimed += sorted[i].members.size();
      if (claimed >= 384) begin
        note($sformatf("R3: list %0d of the counter ends with %0d members at %0d pool slots", i + 1, sorted[i].members.size(), claimed));
        if (claimed != 384)
          fail($sformatf("R3: list %0d of the counter took %0d members, so its join that took the last pool slot did not close it",
                         i + 1, sorted[i].members.size()));
        return;
      end
    end
    fail($sformatf("R3: the lists of the counter took only %0d pool slots", claimed));
  endtask

  task automatic run_resources();
    bit [11:0] destination;
    bit [47:0] address;
    longint taken;
    word_t freed_word;
    word_t counter_word;
    word_t pair_word;
    int claimed;
    int last;
    int pairs;
    longint pair_start;
    bit [127:0] paired;
    await_open();

    note("R3: response channel low, one hot counter until the slot pool and the IDs run out");
    set_window(64);
    ready_mode = 1;
    destination = 12'h2C1;
    address = key_address(destination, 40, 3);
    for (int i = 0; i < 700; i++) begin
      push_add(destination, address);
      @(negedge clk);
    end
    cycles(200);
    ready_mode = 0;
    wait_ingress();
    drain(4000);
    check_pool_closes(word_of(destination, address), 64);

    // Every pool slot has now been taken and released once, so a slot that the pool lost on its
    // release shows here as a slot handed out twice
    note("R3: the slot pool runs out a second time, another counter");
    ready_mode = 1;
    destination = 12'h6B4;
    address = key_address(destination, 97, 4);
    for (int i = 0; i < 700; i++) begin
      push_add(destination, address);
      @(negedge clk);
    end
    cycles(200);
    ready_mode = 0;
    wait_ingress();
    drain(4000);
    check_pool_closes(word_of(destination, address), 64);

    // With every result held no slot is released, so the pool's 384 slots go to the first 384
    // members in order. Six lists take 360 at window 60, and the 24th member of the seventh list
    // takes the last one. The results come back right after it, so slots are free again well
    // inside that list's window.
    note("R3: the join that takes the last pool slot closes its list, results held, window 60");
    set_window(60);
    crossbar.latency_min = 6;
    crossbar.latency_max = 12;
    crossbar.hold = 1;
    destination = 12'h4C6;
    address = key_address(destination, 33, 8);
    taken = transfers;
    for (int i = 0; i < 500; i++) begin
      push_request(4'h3, destination, address, add_operand());
      @(negedge clk);
      if (transfers - taken > 390)
        crossbar.hold = 0;
    end
    wait_ingress();
    drain(4000);
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    check_last_slot(word_of(destination, address));

    // A two-member list is walked into the empty pool with nothing else in the wait list, so its
    // two slots must reach the prefetch queue while the unit is otherwise idle. A configuration
    // read then wakes the unit for one edge, two cycles ahead of an allocation and a join that
    // take exactly those slots.
    note("R3: two slots freed into an empty pool while the wait list idles, taken behind a configuration read");
    crossbar.hold = 1;
    ready_mode = 1;
    destination = 12'h5A3;
    address = key_address(destination, 71, 9);
    freed_word = word_of(destination, address);
    repeat (2)
      push_request(4'h2, destination, address, add_operand());
    destination = 12'h2E5;
    address = key_address(destination, 58, 10);
    counter_word = word_of(destination, address);
    repeat (390)
      push_request(4'h3, destination, address, add_operand());
    wait_ingress();
    cycles(150);
    crossbar.release_word(freed_word);
    cycles(100);

    push_read(2);
    push_gap(1);
    destination = 12'h1B7;
    address = key_address(destination, 12, 11);
    pair_word = word_of(destination, address);
    repeat (2)
      push_request(4'h2, destination, address, add_operand());
    wait_ingress();
    last = model.requests.size() - 1;
    if (model.requests[last - 1].cycle != model.requests[last - 2].cycle + 2 || model.requests[last].cycle != model.requests[last - 1].cycle + 1)
      fail($sformatf("R3: configuration read, allocation and join taken at edges %0d, %0d and %0d, expected two apart and then adjacent",
                     model.requests[last - 2].cycle, model.requests[last - 1].cycle, model.requests[last].cycle));
    crossbar.hold = 0;
    ready_mode = 0;
    drain(4000);

    // Evidence that the pool was empty and the pair took the freed slots
    claimed = 2;
    foreach (model.lists[i]) begin
      if (model.lists[i].word == counter_word && model.lists[i].opcode == 4'h2)
        claimed += model.lists[i].members.size();
      if (model.lists[i].word == pair_word && model.lists[i].members.size() != 2)
        fail($sformatf("R3: the allocation and the join behind it formed a list of %0d members", model.lists[i].members.size()));
    end
    if (claimed != 384)
      fail($sformatf("R3: the lists held %0d pool slots when the two-member list was walked, expected all 384", claimed));

    note("IDs exhausted by single requests with the response channel low");
    ready_mode = 1;
    for (int i = 0; i < 200; i++)
      push_single(4'h0, 12'(random.next()), cold_address(8'hC5));
    cycles(400);
    ready_mode = 0;
    drain(3000);

    note("R4: crossbar credits withheld under single requests and closes at window 8");
    set_window(8);
    choose_hot(8, 80);
    crossbar.withhold = 1;
    keep_fed(400, 50, 0);
    crossbar.withhold = 0;
    keep_fed(100, 50, 0);
    drain(3000);

    note("R4: twenty configuration reads with the response channel low");
    ready_mode = 1;
    taken = transfers;
    for (int i = 0; i < 20; i++)
      push_read(i % 8);
    for (int i = 0; i < 20; i++)
      push_add(hot_destination[i % 8], hot_address[i % 8]);
    cycles(300);
    taken = transfers - taken;
    note($sformatf("R4: %0d configuration reads taken with the response channel low", taken));
    if (taken < 8)
      fail($sformatf("R4: %0d configuration reads taken with the response channel low and nothing else waiting, expected the response queue's 8 at least",
                     taken));
    ready_mode = 0;
    drain(2000);

    note("R5: first response after the response queue filled with members of a 64-member list");
    set_window(64);
    crossbar.hold = 1;
    destination = 12'h3D2;
    address = key_address(destination, 66, 5);
    repeat (64)
      push_add(destination, address);
    push_gap(70);
    push_single(4'h0, 12'h1E1, cold_address(8'hC6));
    push_single(4'h0, 12'h1E2, cold_address(8'hC6));
    wait_ingress();
    while (crossbar.pending.size() < 3)
      @(negedge clk);
    cycles(50);
    ready_mode = 1;
    crossbar.release_word(word_of(destination, address));
    cycles(30);
    ready_mode = 0;
    cycles(10);
    crossbar.hold = 0;
    drain(2000);
    check_behind_queue(word_of(destination, address), 12'h1E1);

    note("response channel patterns under mixed traffic");
    set_window(16);
    choose_hot(8, 90);
    ready_mode = 2;
    ready_percent = 30;
    keep_fed(500, 70, 3);
    ready_mode = 3;
    ready_on = 3;
    ready_off = 17;
    keep_fed(400, 70, 3);
    ready_percent = 70;
    ready_mode = 2;
    crossbar.grant_percent = 20;
    keep_fed(300, 70, 3);
    crossbar.grant_percent = 100;
    drain(4000);

    note("a response port that raises rsp_ready only after it sees rsp_valid");
    ready_mode = 4;
    keep_fed(400, 70, 3);
    settle(4000);
    drain(4000);

    // Single requests keep the egress queue near full, so closes wait to be picked and the whole
    // range of list IDs takes turns in the close-pending vector
    note("R4: lists closing behind single requests, crossbar credits in a quarter of the cycles, window 8");
    set_window(8);
    crossbar.grant_percent = 25;
    crossbar.latency_min = 20;
    crossbar.latency_max = 30;
    for (int i = 0; i < 6000; i++) begin
      while (ingress_queue.size() < 4)
        if (random.chance((i / 300) % 2 == 0 ? 50 : 85)) begin
          push_single(4'h0, 12'(random.next()), cold_address(8'hCD));
        end else begin
          destination = 12'(random.next());
          push_request(4'h3, destination, key_address(destination, random.range(0, 127), 400000 + i), add_operand());
        end
      @(negedge clk);
    end
    crossbar.grant_percent = 100;
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    drain(4000);

    // The close-turn check counts only lists that cannot be single requests. In the B stepping a lone
    // 4'h2 may be one, so the lists here have two members each. The IDs run out, and closes of every
    // ID wait together while the pick pointer goes round. The lists take the sets in turn, so no set
    // fills and no first member goes single.
    note("R4: two-member lists closing behind single requests, crossbar credits in a quarter of the cycles, window 8");
    set_window(8);
    push_write(1, 64'hFFFF);
    crossbar.grant_percent = 25;
    crossbar.latency_min = 20;
    crossbar.latency_max = 30;
    pairs = 0;
    pair_start = cycle;
    for (int i = 0; i < 8000; i++) begin
      while (ingress_queue.size() < 4)
        if (random.chance((i / 300) % 2 == 0 ? 50 : 85)) begin
          push_single(4'h0, 12'(random.next()), cold_address(8'hD1));
        end else begin
          destination = 12'(random.next());
          address = key_address(destination, pairs % 128, 500000 + pairs);
          repeat (2)
            push_request(4'h2, destination, address, add_operand());
          pairs++;
        end
      @(negedge clk);
    end
    crossbar.grant_percent = 100;
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    drain(4000);
    paired = 0;
    foreach (model.lists[i])
      if (model.lists[i].members.size() == 2 && model.lists[i].members[0].cycle > pair_start)
        paired[model.lists[i].id] = 1'b1;
    note($sformatf("R4: %0d two-member lists, %0d of 128 list IDs among them", pairs, $countones(paired)));
    if (paired != '1)
      fail($sformatf("R4: list IDs without a two-member list: %h", ~paired));

    pick_after_reuse();

    // CLAIMS ON QUEUE ENTRIES
    // The sign-off bench takes at most 12 runs in the B stepping, so the claims phases end this run.
    run_claims();
  endtask

  // RELEASE OF ONE PARKED ID
  task automatic free_parked(int id);
    longint start;
    crossbar.release_id(id);
    start = cycle;
    while (model.holder.exists(id)) begin
      if (cycle > start + 200) begin
        fail($sformatf("pick: list ID %0d still held 200 cycles after its result was released", id));
        finish_run();
      end
      @(negedge clk);
    end
    cycles(4);
  endtask

  function automatic rcc_list list_of(word_t word);
    rcc_list found;
    found = null;
    foreach (model.lists[i])
      if (model.lists[i].word == word)
        found = model.lists[i];
    return found;
  endfunction

  // PICK AFTER A REUSED LIST ID
  // Parked single requests hold every list ID, so each list takes the ID that the bench frees for it,
  // and the block holds no request credit once list A has been sent. A closes alone on ID 0. B then
  // opens on ID 1 and C reuses ID 0 16 cycles later. Eight single requests fill the egress queue
  // before B's window ends, so no close is picked until the credits return, and B and C then wait
  // together right after a pick of ID 0. At window 64 B waits for certain before C can close, as the
  // model's check of back-to-back closes requires, and round robin must send B first. A join holds a
  // list ID in the count of in_ready until L2, so each second member waits for one more free ID.
  task automatic pick_after_reuse();
    bit [11:0] destination[3];
    bit [47:0] address[3];
    word_t words[3];
    rcc_list found[3];
    int expected[3] = '{0, 1, 0};
    int first_b;
    int first_c;
    int received;
    longint start;
    longint opened_b;
    longint opened_c;
    longint sent_a;
    int singles;

    note("R4: list ID 0 picked, freed and reused while list ID 1 waits, both behind a full egress queue, window 64");
    set_window(64);
    push_write(1, 64'hFFFF);
    wait_ingress();
    crossbar.latency_min = 6;
    crossbar.latency_max = 12;
    for (int k = 0; k < 3; k++) begin
      destination[k] = {4'(k + 2), 8'(45 * k + 17)};
      address[k] = key_address(destination[k], 40 * k + 13, 900000 + k);
      words[k] = word_of(destination[k], address[k]);
    end

    // List A, the only close
    crossbar.withhold = 1;
    cycles(4);
    crossbar.allowance = 129 - crossbar.request_credits;
    crossbar.withhold = 0;
    park_singles(128);
    free_parked(0);
    free_parked(1);
    crossbar.parked[words[0]] = 1;
    repeat (2)
      push_request(4'h2, destination[0], address[0], add_operand());
    wait_ingress();
    start = cycle;
    while (list_of(words[0]) == null) begin
      if (cycle > start + 200) begin
        fail("pick: list A not sent 200 cycles after its members");
        finish_run();
      end
      @(negedge clk);
    end
    received = crossbar.requests_received;
    sent_a = list_of(words[0]).sent_cycle;
    if (crossbar.request_credits != 0 || crossbar.allowance != 0)
      fail($sformatf("pick: the block holds %0d request credits and %0d are still to grant after list A, expected none",
                     crossbar.request_credits, crossbar.allowance));

    // List B on ID 1, its join admitted once list A has freed ID 0
    first_b = model.requests.size();
    repeat (2)
      push_request(4'h2, destination[1], address[1], add_operand());
    while (model.requests.size() == first_b)
      @(negedge clk);
    opened_b = model.requests[first_b].cycle;
    free_parked(0);
    wait_ingress();

    // List C on ID 0, then eight single requests on IDs 2 to 9 fill the egress queue
    for (int id = 2; id < 10; id++)
      crossbar.release_id(id);
    while (cycle < opened_b + 16)
      @(negedge clk);
    first_c = model.requests.size();
    repeat (2)
      push_request(4'h2, destination[2], address[2], add_operand());
    for (int i = 0; i < 8; i++)
      push_single(4'h0, 12'(random.next()), cold_address(8'hD2));
    wait_ingress();
    opened_c = model.requests[first_c].cycle;

    // Credits back once both lists have closed
    while (cycle < opened_c + 80)
      @(negedge clk);
    if (crossbar.requests_received != received)
      fail($sformatf("pick: %0d crossbar requests sent while the block held no request credit",
                     crossbar.requests_received - received));
    crossbar.allowance = -1;
    crossbar.release_parked();
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    drain(3000);

    for (int k = 0; k < 3; k++) begin
      found[k] = list_of(words[k]);
      if (found[k] == null || found[k].members.size() != 2 || found[k].id != expected[k])
        fail($sformatf("pick: list %s was expected with two members on ID %0d", k == 0 ? "A" : (k == 1 ? "B" : "C"), expected[k]));
    end
    singles = 0;
    foreach (model.requests[i])
      if (model.requests[i].kind == KIND_OTHER && model.requests[i].cycle > sent_a && model.requests[i].cycle < opened_b + 60)
        singles++;
    if (singles < 8)
      fail($sformatf("pick: %0d single requests taken before list B's window ended, expected 8 to fill the egress queue", singles));
    if (found[1] != null && found[2] != null)
      note($sformatf("R4: %0d single requests in the egress queue before B's window ended, then list B on ID %0d sent at edge %0d and list C on ID %0d at edge %0d",
                     singles, found[1].id, found[1].sent_cycle, found[2].id, found[2].sent_cycle));
  endtask

  // RESULTS FOR LISTS THAT WAIT FOR NONE
  // Parked single requests hold every list ID but the eight of a batch, so the eight lists that the
  // batch opens take exactly those IDs. Request credits are granted only as the bench needs them, so
  // a list that has closed stays queued until the bench grants its credit. The window is 64 because
  // in_ready admits one packet at a time while a single list ID is free. Every class is enabled
  // first, since an earlier step may have left the classes of the batch's keys disabled.
  localparam int PROBE_WINDOW = 64;
  localparam int PROBE_FREE   = 0;
  localparam int PROBE_OPEN   = 1;
  localparam int PROBE_CLOSED = 2;
  localparam int PROBE_SPLIT  = 3;
  localparam int PROBE_ENDED  = 4;
  localparam int PROBE_OTHER  = 5;

  // Eight results, each with its credit back and dropped by the model
  task automatic send_probes(int first, bit copies);
    longint start;
    int dropped;
    int last;
    dropped = model.dropped_results;
    for (int id = first; id < first + 8; id++) begin
      if (!copies) begin
        crossbar.probe_ids.push_back(id);
        continue;
      end
      last = -1;
      foreach (crossbar.recent[i])
        if (crossbar.recent[i].id == id)
          last = i;
      if (last < 0)
        fail($sformatf("probe: no result of list ID %0d to copy", id));
      else
        crossbar.echoes.push_back(crossbar.recent[last]);
    end
    start = cycle;
    while (crossbar.probe_ids.size() > 0 || crossbar.echoes.size() > 0 || crossbar.result_credits < 8) begin
      if (cycle > start + 40) begin
        fail($sformatf("probe: IDs %0d to %0d, %0d results unsent and %0d of 8 result credits back after 40 cycles",
                       first, first + 7, crossbar.probe_ids.size() + crossbar.echoes.size(), crossbar.result_credits));
        finish_run();
      end
      @(negedge clk);
    end
    if (model.dropped_results - dropped != 8)
      fail($sformatf("probe: %0d of the 8 results for IDs %0d to %0d were to be dropped",
                     model.dropped_results - dropped, first, first + 7));
  endtask

  task automatic probe_batch(int batch);
    bit [11:0] destination[8];
    bit [47:0] address[8];
    int first;
    int opening;
    int accepted;
    int copies;
    longint opened;
    longint last;
    longint start;
    first = 8 * batch;

    // Free
    for (int id = first; id < first + 8; id++)
      crossbar.release_id(id);
    await_parked();
    send_probes(first, 0);

    // Open, eight lists of one to three members in sets of their own. Every packet needs a free list
    // ID at in_ready, so the list that takes the last one opens with the last packet of the batch.
    if (crossbar.request_credits != 0 || crossbar.allowance != 0)
      fail($sformatf("probe: the block holds %0d request credits ahead of batch %0d, expected none",
                     crossbar.request_credits, batch));
    for (int k = 0; k < 8; k++) begin
      destination[k] = {4'(k), 8'(23 * batch + 5 * k)};
      address[k] = key_address(destination[k], 16 * k + batch, 700000 + 8 * batch + k);
    end
    opening = model.requests.size();
    for (int k = 0; k < 7; k++)
      push_request(4'h2, destination[k], address[k], add_operand());
    for (int round = 1; round < 3; round++)
      for (int k = 0; k < 7; k++)
        if (k % 3 >= round)
          push_request(4'h2, destination[k], address[k], add_operand());
    push_request(4'h2, destination[7], address[7], add_operand());
    start = cycle;
    while (ingress_queue.size() > 0 || in_valid) begin
      if (cycle > start + 300) begin
        fail($sformatf("probe: batch %0d has %0d of its 14 requests untaken after 300 cycles with eight list IDs free",
                       batch, ingress_queue.size() + int'(in_valid)));
        finish_run();
      end
      @(negedge clk);
    end
    opened = model.requests[opening].cycle;
    last = model.requests[model.requests.size() - 1].cycle;
    send_probes(first, 0);

    // Closing as the windows end, then queued for want of a request credit
    while (cycle < opened + PROBE_WINDOW)
      @(negedge clk);
    send_probes(first, 0);
    while (cycle < last + PROBE_WINDOW)
      @(negedge clk);
    send_probes(first, 0);
    cycles(12);
    send_probes(first, 0);

    // Split, a copy behind each result while the response channel is low
    ready_mode = 1;
    crossbar.echo_percent = 100;
    accepted = model.accepted_results;
    copies = crossbar.duplicates_sent;
    crossbar.allowance = 8;
    start = cycle;
    while (model.accepted_results < accepted + 8 || crossbar.duplicates_sent < copies + 8 || crossbar.result_credits < 8) begin
      if (cycle > start + 200) begin
        fail($sformatf("probe: batch %0d has %0d of 8 results accepted and %0d copies sent after 200 cycles",
                       batch, model.accepted_results - accepted, crossbar.duplicates_sent - copies));
        finish_run();
      end
      @(negedge clk);
    end
    crossbar.echo_percent = 0;
    ready_mode = 0;

    // Ended, a copy of each result once its list has answered every member
    await_parked();
    send_probes(first, 1);
    if (batch < 15) begin
      crossbar.allowance = 8;
      park_singles(8);
    end
  endtask

  function automatic int probe_state(arrival_t arrival, rcc_list holds[$]);
    rcc_list list;
    longint opened;
    foreach (holds[i])
      if (holds[i].members[0].cycle <= arrival.cycle)
        list = holds[i];
    if (list == null)
      return PROBE_FREE;
    opened = list.members[0].cycle;
    if (list.done && arrival.cycle > list.done_cycle)
      return list.accepted && (arrival.value == list.fetched || arrival.value == ~list.fetched) ? PROBE_ENDED : PROBE_FREE;
    if (arrival.cycle < list.sent_cycle)
      return list.add && list.opcode == 4'h2 && arrival.cycle < model.expiry_of(opened) ? PROBE_OPEN : PROBE_CLOSED;
    if (list.accepted && arrival.cycle > list.accept_cycle)
      return PROBE_SPLIT;
    return PROBE_OTHER;
  endfunction

  // Each dropped result is placed by its list's port events: transfer of the first member, window
  // end, crossbar request, accepted result and last response
  function automatic void check_probes();
    string names[6] = '{"free", "open", "closed", "split", "ended", "outstanding"};
    rcc_list holds[int][$];
    int count[128][6];
    int total[6];
    int placed;
    int missing;
    string text;
    foreach (model.lists[i])
      if (model.lists[i].members.size() > 0)
        holds[model.lists[i].id].push_back(model.lists[i]);
    foreach (arrivals[a])
      if (!arrivals[a].accepted) begin
        placed = holds.exists(arrivals[a].id) ? probe_state(arrivals[a], holds[arrivals[a].id]) : PROBE_FREE;
        count[arrivals[a].id][placed]++;
        total[placed]++;
      end
    if (total[PROBE_OTHER] > 0)
      fail($sformatf("probe: %0d results dropped while their list waited for one", total[PROBE_OTHER]));
    missing = 0;
    for (int id = 0; id < 128; id++)
      for (int state = PROBE_FREE; state <= PROBE_ENDED; state++)
        if (count[id][state] == 0) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("probe: list ID %0d got no dropped result while %s", id, names[state]));
        end
    text = $sformatf("probe: %0d results accepted, %0d dropped, by the state of their list:",
                     arrivals.size() - total.sum(), total.sum());
    for (int state = PROBE_FREE; state <= PROBE_ENDED; state++)
      text = {text, $sformatf(" %s %0d", names[state], total[state])};
    $display("cycle %0d: %s", cycle, text);
    $display("cycle %0d: probe: %0d of the 640 pairs of list ID and state without a dropped result", cycle, missing);
  endfunction

  task automatic run_probes();
    note($sformatf("R6: a result for every list ID while free, open, closed, split and ended, window %0d", PROBE_WINDOW));
    set_window(PROBE_WINDOW);
    push_write(1, 64'hFFFF);
    crossbar.latency_min = 6;
    crossbar.latency_max = 12;
    wait_ingress();
    crossbar.withhold = 1;
    cycles(4);
    crossbar.allowance = 128 - crossbar.request_credits;
    crossbar.withhold = 0;
    arrivals.delete();
    log_arrivals = 1;
    park_singles(128);
    for (int batch = 0; batch < 16; batch++)
      probe_batch(batch);
    crossbar.allowance = -1;
    crossbar.release_parked();
    drain(3000);
    log_arrivals = 0;
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    check_probes();
  endtask

  task automatic run_results();
    bit [11:0] destination;
    bit [47:0] address;
    await_open();
    choose_hot(8, 100);

    note("R6: duplicate results and results for free IDs");
    crossbar.duplicate_percent = 25;
    crossbar.unknown_percent = 10;
    keep_fed(800, 75, 2);
    crossbar.duplicate_percent = 0;
    crossbar.unknown_percent = 0;
    drain(3000);

    note("results back to back");
    crossbar.hold = 1;
    keep_fed(120, 60, 0);
    wait_ingress();
    while (crossbar.pending.size() < 40 && crossbar.pending.size() < model.holder.size())
      @(negedge clk);
    cycles(90);
    crossbar.hold = 0;
    cycles(100);
    crossbar.latency_min = 40;
    crossbar.latency_max = 40;
    for (int i = 0; i < 60; i++)
      push_single(4'h0, 12'(random.next()), cold_address(8'hC7));
    drain(3000);
    crossbar.latency_max = 80;

    note("a further member under a stream of first responses");
    model.further_bound = 80;
    model.longest_wait = 0;
    set_window(16);
    destination = 12'h4E3;
    address = key_address(destination, 21, 6);
    repeat (16)
      push_add(destination, address);
    for (int i = 0; i < 700; i++) begin
      while (ingress_queue.size() < 4)
        push_single(4'h0, 12'(random.next()), cold_address(8'hC8));
      @(negedge clk);
    end
    drain(3000);
    note($sformatf("longest wait of a further member under the stream: %0d ready cycles", model.longest_wait));
    model.further_bound = 4096;

    note("R6: every list ID at the crossbar, then each result followed by a copy while its list is split");
    crossbar.hold = 1;
    for (int i = 0; i < 2000 && crossbar.pending.size() < 124; i++) begin
      while (ingress_queue.size() < 4)
        if (random.chance(60))
          push_single(4'h0, 12'(random.next()), cold_address(8'hCE));
        else
          push_mix(90, 0);
      @(negedge clk);
    end
    note($sformatf("%0d results held at the crossbar", crossbar.pending.size()));
    ingress_queue.delete();
    crossbar.echo_percent = 100;
    ready_mode = 2;
    ready_percent = 50;
    crossbar.hold = 0;
    keep_fed(600, 60, 0);
    crossbar.echo_percent = 0;
    drain(3000);

    // Results come back faster than the channel takes first responses, so the first-pending
    // vector stays full and every list ID waits its turn there
    note("first responses of single requests and lists, response channel ready in a third of the cycles");
    crossbar.latency_min = 6;
    crossbar.latency_max = 12;
    ready_mode = 2;
    ready_percent = 35;
    for (int i = 0; i < 2500; i++) begin
      while (ingress_queue.size() < 4)
        if (random.chance(70))
          push_single(4'h0, 12'(random.next()), cold_address(8'hCF));
        else
          push_mix(90, 0);
      @(negedge clk);
    end
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    drain(3000);

    // List IDs are taken lowest first, so a closed loop of n single requests keeps IDs 0 to n - 1
    // in use, and each ID in turn is the highest that waits in the first-pending vector
    note("first responses of closed loops of 2 to 128 single requests, list IDs taken from the bottom");
    crossbar.latency_min = 6;
    crossbar.latency_max = 12;
    ready_mode = 2;
    ready_percent = 50;
    for (int loop = 2; loop <= 128; loop++) begin
      repeat (60 + 2 * loop) begin
        while (model.unanswered + ingress_queue.size() + int'(in_valid) < loop)
          push_single(4'h0, 12'(random.next()), cold_address(8'hD0));
        @(negedge clk);
      end
    end
    ingress_queue.delete();
    crossbar.latency_min = 40;
    crossbar.latency_max = 80;
    drain(3000);

    run_probes();
  endtask

  task automatic run_reset();
    await_open();
    choose_hot(8, 110);

    note("reset in mid-traffic, stale results after it, an access in the first cycle after reset");
    set_window(64);
    crossbar.keep_stale = 1;
    keep_fed(300, 75, 2);
    while (crossbar.pending.size() < 6)
      @(negedge clk);
    pulse_reset(4);
    ingress_queue.delete();
    gap_left = 0;
    push_add(hot_destination[0], hot_address[0]);
    push_add(hot_destination[0], hot_address[0]);
    push_read(0);
    crossbar.keep_stale = 0;
    await_open();
    if (crossbar.stale_sent == 0)
      fail("no stale result was sent after the reset");
    keep_fed(300, 75, 2);
    drain(3000);

    note("reset pulse of one cycle while lists are open and responses wait");
    set_window(64);
    ready_mode = 1;
    keep_fed(200, 80, 0);
    pulse_reset(1);
    ready_mode = 0;
    ingress_queue.delete();
    gap_left = 0;
    push_add(hot_destination[1], hot_address[1]);
    await_open();
    keep_fed(200, 75, 2);
    drain(3000);

    // An ID that the reset leaves outside FREE either accepts its result or is handed out twice
    note("reset with every list ID at the crossbar, then a result for every ID and the IDs exhausted");
    crossbar.hold = 1;
    for (int i = 0; i < 128; i++)
      push_single(4'h0, 12'(random.next()), cold_address(8'hCB));
    wait_ingress();
    while (crossbar.pending.size() < 128) begin
      if (cycle > rise_edge + 12000) begin
        fail($sformatf("%0d of 128 single requests reached the crossbar", crossbar.pending.size()));
        finish_run();
      end
      @(negedge clk);
    end
    pulse_reset(4);
    ingress_queue.delete();
    gap_left = 0;
    await_open();
    for (int id = 0; id < 128; id++)
      crossbar.probe_ids.push_back(id);
    keep_fed(300, 75, 2);
    ready_mode = 1;
    for (int i = 0; i < 200; i++)
      push_single(4'h0, 12'(random.next()), cold_address(8'hCC));
    cycles(400);
    ready_mode = 0;
    drain(3000);
  endtask

  task automatic run_random();
    await_open();
    choose_hot(random.range(2, 16), random.range(0, 1000));
    for (int phase = 0; phase < 10; phase++) begin
      set_window(random.chance(50) ? random.range(8, 64) : (random.chance(50) ? 8 : 64));
      ready_mode = random.range(0, 3);
      ready_percent = random.range(20, 95);
      ready_on = random.range(1, 8);
      ready_off = random.range(0, 8);
      crossbar.grant_percent = random.chance(30) ? random.range(10, 60) : 100;
      crossbar.credit_limit = random.range(1, 63);
      crossbar.latency_min = random.range(20, 60);
      crossbar.latency_max = crossbar.latency_min + random.range(0, 60);
      crossbar.duplicate_percent = random.chance(30) ? 10 : 0;
      crossbar.unknown_percent = random.chance(30) ? 5 : 0;
      keep_fed(random.range(150, 400), random.range(40, 90), random.range(0, 4));
      if (random.chance(30))
        push_gap(random.range(1, 100));
    end
    crossbar.duplicate_percent = 0;
    crossbar.unknown_percent = 0;
    crossbar.grant_percent = 100;
    crossbar.credit_limit = 48;
    drain(5000);
  endtask

  // CLAIMS ON QUEUE ENTRIES UNDER FULL INGRESS
  // in_valid stays high in every phase, so each queue entry that frees up is offered to the ingress
  // channel at once. A close or a response walk must still get its entry within a bound.
  int close_bound;
  int member_bound;
  int claims_line;

  localparam int CLAIMS_TRAFFIC = 6000;

  // The interface note's bounds: a close is requested within 3 cycles of its window's end and queued
  // at most 17 freed entries and 20 cycles later, behind at most QUEUE_DEPTH (8) flits. The walk takes
  // one response entry in up to 19 freed ones (its count stops at 16 and clears in the cycles in which
  // it takes and holds the entry), and its member then waits behind at most 8 queued responses.
  localparam int CLAIMS_QUEUE_DEPTH = 8;
  localparam int CLAIMS_FREED = 17;
  localparam int CLAIMS_WALK_FREED = 19;

  task automatic claims_restart(int credits, int delay);
    pulse_reset(4);
    ingress_queue.delete();
    gap_left = 0;
    crossbar.credit_limit = credits;
    crossbar.credit_delay = delay;
    await_open();
  endtask

  function automatic longint claims_sent(word_t word);
    foreach (model.lists[i])
      if (model.lists[i].add && model.lists[i].word == word)
        return model.lists[i].sent_cycle;
    return -1;
  endfunction

  // MERGED ADDS BEHIND SINGLE REQUESTS
  // The wait of a list runs from the end of its window to the edge at which its add is on xreq_flit
  task automatic merged_adds(int credits, int delay, int length);
    bit [11:0] destination;
    longint start;
    longint sent;
    longint wait_cycles;
    longint flits;
    int packet;
    int count;
    int unsent;
    int late;
    int answered;
    int longest;
    int gap;
    int bound;
    longint accepted;

    note($sformatf("claims: one add to a new key in 200 packets, the rest single stores, %0d crossbar credits back %0d cycles after their flits",
                   credits, delay));
    packet = 0;
    start = cycle;
    flits = crossbar.requests_received;
    accepted = transfers;
    while (cycle < start + length) begin
      while (ingress_queue.size() < 4) begin
        if (packet % 200 == 0) begin
          destination = 12'(random.next());
          push_request(4'h2, destination, key_address(destination, random.range(0, 127), claims_line), add_operand());
          claims_line++;
        end else begin
          push_single(4'h1, 12'(random.next()), cold_address(8'hD1));
        end
        packet++;
      end
      @(negedge clk);
    end
    note($sformatf("claims: %0d packets accepted, one crossbar request in %0.2f cycles",
                   transfers - accepted, real'(length) / real'(crossbar.requests_received - flits)));

    // Longest gap between flits while single requests keep the crossbar queue full
    gap = 1;
    foreach (crossbar.request_cycles[i])
      if (i > 0 && crossbar.request_cycles[i - 1] >= start + 100 && crossbar.request_cycles[i] <= start + length)
        gap = int'(crossbar.request_cycles[i] - crossbar.request_cycles[i - 1]) > gap ?
              int'(crossbar.request_cycles[i] - crossbar.request_cycles[i - 1]) : gap;
    bound = close_bound > 0 ? close_bound : 3 + 20 + (CLAIMS_FREED + CLAIMS_QUEUE_DEPTH) * gap;

    // Lists still unsent when in_valid falls
    unsent = 0;
    foreach (model.requests[i])
      if (model.requests[i].kind == KIND_COMBINABLE &&
          model.requests[i].cycle + model.requests[i].window + bound < cycle &&
          claims_sent(model.requests[i].word) < 0) begin
        unsent++;
        fail($sformatf("claims: list opened in cycle %0d not sent by the end of the traffic in cycle %0d",
                       model.requests[i].cycle, cycle));
      end
    ingress_queue.delete();
    wait_ingress();
    drain(4000);

    count = 0;
    late = 0;
    answered = 0;
    longest = 0;
    foreach (model.requests[i])
      if (model.requests[i].kind == KIND_COMBINABLE) begin
        count++;
        if (model.requests[i].answered)
          answered++;
        else
          fail($sformatf("claims: add of cycle %0d has no response", model.requests[i].cycle));
        sent = claims_sent(model.requests[i].word);
        if (sent < 0) begin
          fail($sformatf("claims: list opened in cycle %0d never sent", model.requests[i].cycle));
          continue;
        end
        wait_cycles = sent - (model.requests[i].cycle + model.requests[i].window);
        if (wait_cycles > longest)
          longest = int'(wait_cycles);
        if (wait_cycles > bound)
          late++;
      end
    $display("CLAIMS close_wait_max %0d cycles, bound %0d (%0d credits back after %0d cycles, longest gap between flits %0d, %0d lists, %0d answered, %0d unsent at the end of the traffic)",
             longest, bound, credits, delay, gap, count, answered, unsent);
    if (count == 0)
      fail("claims: no list opened");
    if (late > 0)
      fail($sformatf("claims: %0d of %0d lists sent more than %0d cycles after their window", late, count, bound));
  endtask

  // FURTHER MEMBERS BEHIND CONFIGURATION READS
  // The wait of a member runs from the edge at which its list's result was accepted to its response
  // transfer, so the crossbar latency and the window are left out.
  task automatic further_members(int ready_value);
    bit [11:0] destination;
    bit [47:0] address;
    int count;
    int missing;
    int longest;
    int wait_cycles;
    int bound;

    note($sformatf("claims: window 8, 32 adds to four keys, then a configuration read in every cycle, rsp_ready in %0d%% of cycles",
                   ready_value));
    ready_mode = ready_value < 100 ? 2 : 0;
    ready_percent = ready_value;
    set_window(8);
    for (int k = 0; k < 4; k++) begin
      destination = {4'(k), 8'(61 * k + 5)};
      address = key_address(destination, 29 * k + 7, claims_line);
      claims_line++;
      repeat (8)
        push_request(4'h2, destination, address, add_operand());
    end
    repeat (4000) begin
      while (ingress_queue.size() < 4)
        push_read(random.range(0, 7));
      @(negedge clk);
    end

    count = 0;
    missing = 0;
    longest = 0;
    foreach (model.requests[i])
      if (model.requests[i].kind == KIND_COMBINABLE) begin
        count++;
        if (!model.requests[i].answered) begin
          missing++;
          continue;
        end
        wait_cycles = int'(model.requests[i].answer_cycle - model.requests[i].list.accept_cycle);
        if (wait_cycles > longest)
          longest = wait_cycles;
      end
    $display("CLAIMS member_wait_max %0d cycles (rsp_ready %0d%%, %0d of %0d members answered while the reads ran)",
             longest, ready_value, count - missing, count);
    if (count != 32)
      fail($sformatf("claims: %0d of 32 adds accepted", count));
    if (missing > 0)
      fail($sformatf("claims: %0d of %0d members without a response after 4000 cycles of reads", missing, count));
    // Every further member waits for its own entry and those of the members walked ahead of it, and
    // rsp_ready low stretches the transfers that free the entries
    bound = member_bound > 0 ? member_bound :
            (100 * (CLAIMS_WALK_FREED * (count - 4) + CLAIMS_QUEUE_DEPTH + 20) + ready_value - 1) / ready_value;
    $display("CLAIMS member bound %0d cycles", bound);
    if (longest > bound)
      fail($sformatf("claims: a member waited %0d cycles after its list's result, bound %0d", longest, bound));
    ingress_queue.delete();
    drain(4000);
  endtask

  task automatic run_claims();
    close_bound = 0;
    member_bound = 0;
    void'($value$plusargs("close_bound=%d", close_bound));
    void'($value$plusargs("member_bound=%d", member_bound));
    claims_line = 900000;
    watchdog = cycle + 150000;

    // A result due 9 cycles after its flit is driven at the next falling edge and sampled 10 cycles after the flit
    crossbar.latency_min = 9;
    crossbar.latency_max = 9;

    claims_restart(2, 4);
    merged_adds(2, 4, CLAIMS_TRAFFIC);
    claims_restart(9, 7);
    merged_adds(9, 7, CLAIMS_TRAFFIC);
    claims_restart(63, 1);
    merged_adds(63, 1, CLAIMS_TRAFFIC);

    claims_restart(63, 1);
    further_members(100);
    claims_restart(63, 1);
    further_members(90);
  endtask

  // SET AND ID SWEEP
  // Every batch opens four lists in one set at once, so the set is full and each way holds one of
  // them. The fifth key comes while all four are open and must be sent single.
  localparam int SWEEP_ROUNDS = 3;

  bit [56:0] sweep_word[128][SWEEP_ROUNDS][4];

  function automatic int sweep_set(int round, int step);
    int code;
    int turn;
    code = step ^ (step >> 1);
    turn = round % 7;
    return ((code << turn) | (code >> (7 - turn))) & 127;
  endfunction

  function automatic bit [63:0] sweep_operand();
    return {24'd0, 40'(random.next())} | 64'd1;
  endfunction

  task automatic sweep_batch(int set, int round, bit mixed);
    bit [11:0] destination[5];
    bit [47:0] address[5];
    int joins[2][6] = '{'{0, 1, 0, 1, 2, 3}, '{2, 3, 0, 1, 2, 3}};
    int key;
    for (int k = 0; k < 5; k++) begin
      destination[k] = {4'(k + 5 * round), 8'(37 * set + 11 * k + round)};
      address[k] = key_address(destination[k], set, 6000 + 8 * (128 * round + set) + k);
      if (k < 4 && round < SWEEP_ROUNDS)
        sweep_word[set][round][k] = word_of(destination[k], address[k]);
    end

    // Opening members and the probe use opcode 4'h3, because a single request keeps its opcode
    // and a list of one member does not, so the model can tell the two apart.
    for (int k = 0; k < (mixed ? 4 : 5); k++)
      push_request(4'h3, destination[k], address[k], sweep_operand());

    // Every join falls at an age of 7 or less under window 8
    if (!mixed) begin
      for (int i = 0; i < 6; i++) begin
        key = joins[(set + round) % 2][i];
        push_request(random.chance(50) ? 4'h3 : 4'h2, destination[key], address[key], sweep_operand());
      end
      return;
    end

    // Configuration packets right behind joins
    for (int k = 0; k < 4; k++) begin
      push_request(random.chance(50) ? 4'h3 : 4'h2, destination[k], address[k], sweep_operand());
      if ((k + set) % 2 == 0)
        push_read(0);
      else
        push_write(3 + random.range(0, 4), random.next());
    end
  endtask

  // NEIGHBOUR SETS
  // Set B differs from set A in one index bit and opens its four lists right behind those of A, so
  // the closes of A fall while every entry of B is held. The late keys that follow in B can only
  // open a list in an entry that a close of A has wrongly freed, and that list then corrupts a sum
  // or loses a join.
  bit [56:0] neighbour_word[7 * 128][4];

  task automatic neighbour_block(int partner, int victim, int block);
    bit [11:0] destination[12];
    bit [47:0] address[12];
    int set;
    for (int k = 0; k < 12; k++) begin
      set = (k < 4) ? partner : victim;
      destination[k] = {4'(k), 8'(29 * block + 7 * k)};
      address[k] = key_address(destination[k], set, 200000 + 16 * block + k);
    end
    for (int k = 0; k < 4; k++)
      neighbour_word[block][k] = word_of(destination[k + 4], address[k + 4]);

    for (int k = 0; k < 8; k++)
      push_request(4'h3, destination[k], address[k], sweep_operand());
    for (int k = 4; k < 8; k++)
      push_request(4'h2, destination[k], address[k], sweep_operand());
    for (int k = 8; k < 12; k++)
      push_request(4'h3, destination[k], address[k], sweep_operand());
    for (int k = 8; k < 12; k++)
      push_request(4'h2, destination[k], address[k], sweep_operand());
  endtask

  task automatic sweep_neighbours();
    int victim;
    for (int bit_index = 0; bit_index < 7; bit_index++)
      for (int step = 0; step < 128; step++) begin
        victim = (37 * step + 11 * bit_index) & 127;
        neighbour_block(victim ^ (1 << bit_index), victim, 128 * bit_index + step);
        if (ingress_queue.size() > 64)
          wait_ingress();
      end
    wait_ingress();
  endtask

  // ID WINDOWS
  // Parked single requests hold every list ID but a window of eight, and a new list takes the
  // lowest free ID. A batch alone takes the lower four and leaves the upper four free for in_ready.
  // Four quick single requests ahead of a batch push it onto the upper four, and its joins then
  // wait for their IDs, which window 32 allows.
  task automatic park_singles(int count);
    bit [11:0] destination;
    bit [47:0] address;
    longint start;
    for (int i = 0; i < count; i++) begin
      destination = 12'(random.next());
      address = cold_address(8'hC9);
      crossbar.parked[word_of(destination, address)] = 1;
      push_single(4'h0, destination, address);
    end
    wait_ingress();
    start = cycle;
    while (crossbar.parked_ids.size() < 128) begin
      if (cycle > start + 2000) begin
        fail($sformatf("park: %0d list IDs parked after 2000 cycles, expected 128", crossbar.parked_ids.size()));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic await_parked();
    longint start;
    start = cycle;
    while (model.idle() > 2 * crossbar.parked_ids.size()) begin
      if (cycle > start + 2000) begin
        fail($sformatf("park: %0d requests and IDs besides the parked ones still waiting after 2000 cycles",
                       model.idle() - 2 * crossbar.parked_ids.size()));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic sweep_ids(int round, int repeats);
    int step;
    step = 0;
    park_singles(128);
    for (int window = 0; window < 16; window++) begin
      for (int id = 8 * window; id < 8 * window + 8; id++)
        crossbar.release_id(id);
      await_parked();
      for (int pass = 0; pass < 2 * repeats; pass++) begin
        if (pass % 2 == 1)
          for (int i = 0; i < 4; i++)
            push_single(4'h0, 12'(random.next()), cold_address(8'hCA));
        sweep_batch(sweep_set(round, step), round, 1);
        step++;
        wait_ingress();
        await_parked();
      end
      if (window < 15)
        park_singles(8);
    end
    crossbar.release_parked();
  endtask

  function automatic void check_sweep();
    rcc_list first[word_t];
    rcc_list list;
    int uses[128];
    int merged[128];
    int full_rounds;
    int short_sets;
    int short_blocks;
    int least_uses;
    int least_merged;

    foreach (model.lists[i]) begin
      list = model.lists[i];
      uses[list.id]++;
      if (list.members.size() >= 2)
        merged[list.id]++;
      if (list.members.size() > 0 && (!first.exists(list.word) || first[list.word].members[0].cycle > list.members[0].cycle))
        first[list.word] = list;
    end

    short_sets = 0;
    for (int set = 0; set < 128; set++) begin
      full_rounds = 0;
      for (int round = 0; round < SWEEP_ROUNDS; round++) begin
        longint earliest;
        longint latest;
        int merged_keys;
        merged_keys = 0;
        earliest = 0;
        latest = 0;
        for (int k = 0; k < 4; k++)
          if (first.exists(sweep_word[set][round][k])) begin
            list = first[sweep_word[set][round][k]];
            if (list.members.size() >= 2 && list.opcode == 4'h2) begin
              if (merged_keys == 0 || list.members[0].cycle < earliest)
                earliest = list.members[0].cycle;
              if (merged_keys == 0 || list.members[0].cycle > latest)
                latest = list.members[0].cycle;
              merged_keys++;
            end
          end
        if (merged_keys == 4 && latest - earliest < 8)
          full_rounds++;
      end
      if (full_rounds < 2) begin
        short_sets++;
        if (short_sets <= 5)
          fail($sformatf("sweep: set %0d held four merged lists at once in %0d rounds, expected at least 2", set, full_rounds));
      end
    end

    short_blocks = 0;
    for (int block = 0; block < 7 * 128; block++) begin
      int merged_keys;
      merged_keys = 0;
      for (int k = 0; k < 4; k++)
        if (first.exists(neighbour_word[block][k]) && first[neighbour_word[block][k]].members.size() >= 2)
          merged_keys++;
      if (merged_keys < 4) begin
        short_blocks++;
        if (short_blocks <= 5)
          fail($sformatf("sweep: neighbour block %0d has %0d merged lists in its second set, expected 4", block, merged_keys));
      end
    end

    least_uses = uses[0];
    least_merged = merged[0];
    for (int id = 0; id < 128; id++) begin
      if (uses[id] < least_uses)
        least_uses = uses[id];
      if (merged[id] < least_merged)
        least_merged = merged[id];
    end
    if (least_uses < 4 || least_merged < 2)
      fail($sformatf("sweep: some list ID was sent %0d times and merged %0d times, expected at least 4 and 2",
                     least_uses, least_merged));
    $display("cycle %0d: sweep: %0d sets short of two full rounds, %0d neighbour blocks short of four merged lists",
             cycle, short_sets, short_blocks);
    $display("cycle %0d: sweep: every list ID sent at least %0d times and merged at least %0d times", cycle, least_uses, least_merged);
    for (int id = 0; id < 128; id += 16) begin
      string text;
      text = $sformatf("sweep: IDs %0d to %0d sent/merged", id, id + 15);
      for (int k = id; k < id + 16; k++)
        text = {text, $sformatf(" %0d/%0d", uses[k], merged[k])};
      $display("%s", text);
    end
  endfunction

  task automatic run_sweep();
    await_open();
    set_window(8);
    crossbar.latency_min = 6;
    crossbar.latency_max = 12;
    push_gap(20);
    wait_ingress();

    // An entry write that leaks into another set stays behind as a busy way, which the rounds below
    // then find as a set that cannot hold four lists
    note("sweep: a new key every cycle in a random set, window 8, so allocations meet marks and closes in every group");
    for (int i = 0; i < 6000; i++) begin
      bit [11:0] destination;
      destination = 12'(random.next());
      push_request(4'h3, destination, key_address(destination, random.range(0, 127), 300000 + i), sweep_operand());
      if (ingress_queue.size() > 8)
        @(negedge clk);
    end
    wait_ingress();
    drain(3000);

    note($sformatf("sweep: %0d rounds over 128 sets, window 8", SWEEP_ROUNDS));
    for (int round = 0; round < SWEEP_ROUNDS; round++)
      for (int step = 0; step < 128; step++)
        sweep_batch(sweep_set(round, step), round, 0);
    wait_ingress();
    drain(3000);

    note("sweep: every set behind each set that differs from it in one index bit, window 8");
    sweep_neighbours();
    drain(3000);

    note("sweep: list IDs in windows of eight, configuration packets behind joins, window 32");
    set_window(32);
    sweep_ids(SWEEP_ROUNDS, 2);
    drain(3000);
    check_sweep();
  endtask

  // SCENARIO
  initial begin
    $display("R8: reset held for 11 cycles with no traffic, then the quarantine with no traffic");
    @(negedge clk);
    cycles(10);
    rst_n = 1'b1;
    case (test)
      "workload": run_workload();
      "windows": run_windows();
      "throughput": run_throughput();
      "config": run_config();
      "resources": run_resources();
      "results": run_results();
      "claims": run_claims();
      "reset": run_reset();
      "random": run_random();
      "sweep": run_sweep();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
