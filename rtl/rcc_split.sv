// Split engine: first member of each returned list, then the walk of its further members.
module rcc_split
  import rcc_pkg::*;
#(
  parameter int QUEUE_COUNT_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // ACCEPTED RESULTS
  input  logic                         accept_valid,
  input  logic [6:0]                   accept_id,

  // RESPONSE SPACE
  input  logic [1:0]                   priority_count,
  input  logic [QUEUE_COUNT_WIDTH-1:0] response_credit,
  input  logic                         in_ready,
  input  logic                         response_release, // a response entry freed at this edge
  output logic                         walk_credit_take,
  output logic                         walk_hold,       // walk waited too long, in_ready must yield an entry
  output logic [1:0]                   walk_credit_return,

  // RESPONSES
  output logic                         first_push_valid,
  output response_t                    first_push,
  output logic                         walk_push_valid,
  output response_t                    walk_push,

  // LIST TABLE
  output logic [6:0]                   split_read_id,
  input  logic [8:0]                   split_read_tail,
  input  logic [8:0]                   split_read_place,
  output logic                         cursor_valid,
  output logic [6:0]                   cursor_id,
  output logic [8:0]                   cursor_slot,
  output logic [2:0]                   slot_release_valid,
  output logic [2:0][8:0]              slot_release_index,

  // MEMORY READS
  output logic                         result_read_enable,
  output logic [6:0]                   result_read_address,
  input  logic [63:0]                  result_read_data,
  output logic [3:0]                   member_read_enable,
  output logic [3:0][6:0]              member_read_address,
  input  logic [3:0][63:0]             member_read_data,
  output logic [3:1]                   prefix_read_enable,
  output logic [6:0]                   prefix_read_address,
  input  logic [3:1][63:0]             prefix_read_data,
  output logic                         busy             // a list waits, or a stage or credit is held
);

  // FIRST MEMBER PATH
  logic [LIST_COUNT-1:0] first_pending;
  logic        first_waiting;   // a first member pending or accepted in the cycle before
  logic        first_found;
  logic [6:0]  first_index;
  logic [6:0]  first_pointer;
  logic        first_candidate_valid;
  logic [6:0]  first_candidate_id;
  logic        first_candidate_free;
  logic        first_load;
  logic        accept_direct;
  logic        first_issue;
  logic        fp1_valid;
  logic [6:0]  fp1_id;
  logic [8:0]  fp1_tail;
  logic [8:0]  first_link;
  logic        first_last;
  logic        first_clock;
  logic        first_valid_clock;
  logic        fp1_clock;
  logic        fp1_valid_clock;

  // WALK OF FURTHER MEMBERS
  logic [LIST_COUNT-1:0] walk_pending;
  logic        walk_waiting;    // a walk pending or handed over in the cycle before
  logic        walk_found;
  logic [6:0]  walk_index;
  logic [6:0]  walk_pointer;
  logic        walk_load;
  logic        pick_valid;      // list picked for the walk, its place not yet read
  logic [6:0]  pick_id;
  logic        walk_take;
  logic        walk_denied;
  logic        next_valid;      // next list to walk, with place, tail and value at hand
  logic [6:0]  next_id;
  logic [8:0]  next_place;
  logic [8:0]  next_tail;
  logic [63:0] next_value;
  logic        next_value_due;  // the result store returns the value in this cycle
  logic        cursor_direct;
  logic [6:0]  walk_id;
  logic [8:0]  walk_tail;
  logic [63:0] walk_value;
  logic        saved_valid;
  logic [8:0]  saved_slot;
  logic [1:0]  held_credit;
  logic        has_work;
  logic        continue_list;
  logic        in_progress;
  logic        start_possible;
  logic        walk_start;
  logic        walk_issue;
  logic [8:0]  issue_slot;
  logic        pick_clock;
  logic        pick_valid_clock;
  logic        next_clock;
  logic        next_valid_clock;
  logic        next_value_clock;
  logic        walk_clock;
  logic        walk_blocked;
  logic [4:0]  walk_wait;
  logic        walk_wait_clock;
  logic        list_clock;

  // W1 AND W2 REGISTERS
  logic        w1_valid;
  logic [8:0]  w1_slot;
  logic [6:0]  w1_id;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] w1_member;     // member word in bits 36:0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] w1_prefix;
  logic [8:0]  w1_link;
  logic        w1_last;
  logic        w2_valid;
  logic [63:0] w2_value;
  logic [63:0] w2_prefix;
  logic [3:0]  w2_opcode;
  logic [11:0] w2_source;
  logic [11:0] w2_tag;
  logic        w2_last;
  logic [8:0]  w2_slot;
  logic [8:0]  w2_link;
  logic [6:0]  w2_id;
  logic [63:0] member_value;
  logic        w1_clock;
  logic        w1_valid_clock;
  logic        w2_clock;
  logic        w2_valid_clock;

  // FIRST MEMBER CHOICE
  rcc_round_robin #(
    .WIDTH (LIST_COUNT)
  ) u_first_pick (
    .request (first_pending),
    .pointer (first_pointer),
    .found   (first_found),
    .index   (first_index)
  );

  // The priority buffer holds three, so an issue now always finds room two cycles later
  // A walk refused the result port last cycle gets it once, which delays a first member by one cycle at most
  assign first_issue = first_candidate_valid & ((3'(priority_count) + 3'(fp1_valid)) <= 3'd2) & ~walk_denied;

  // The pick is registered in the first candidate before it reads the memories
  // A result accepted while nothing waits goes straight into the candidate, so the pick costs no cycle
  assign first_candidate_free = ~first_candidate_valid | first_issue;
  assign first_load = first_found & first_candidate_free;
  assign accept_direct = accept_valid & first_candidate_free & ~first_found;

  for (genvar group = 0; group < LIST_COUNT / 32; group++) begin : g_first_pending
    logic pending_clock;

    rcc_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    ((accept_valid & (accept_id[6:5] == 2'(group))) | (first_load & (first_index[6:5] == 2'(group))) | reset),
      .scan_en   (scan_en),
      .gated_clk (pending_clock)
    );

    logic [31:0] pending_q;

    always_ff @(posedge pending_clock) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (reset) begin
          pending_q[bit_index] <= 1'b0;
        end else if (accept_valid && !accept_direct && accept_id == 7'(group*32 + bit_index)) begin
          pending_q[bit_index] <= 1'b1;
        end else if (first_load && first_index == 7'(group*32 + bit_index)) begin
          pending_q[bit_index] <= 1'b0;
        end
      end
    end

    assign first_pending[group*32 +: 32] = pending_q;
  end

  // FIRST CANDIDATE
  rcc_clock_gate u_first_valid_gate (
    .clk       (clk),
    .enable    (first_load | accept_direct | first_issue | reset),
    .scan_en   (scan_en),
    .gated_clk (first_valid_clock)
  );

  always_ff @(posedge first_valid_clock) begin
    if (reset) begin
      first_candidate_valid <= 1'b0;
      first_pointer <= 7'd0;
    end else begin
      first_candidate_valid <= first_load | accept_direct | ~first_candidate_free;
      if (first_load) begin
        first_pointer <= first_index + 7'd1;
      end
    end
  end

  rcc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load | accept_direct | reset),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_candidate_id <= first_load ? first_index : accept_id;
  end

  // SHARED READS OF THE RESULT STORE AND THE LIST TABLE
  assign split_read_id = first_issue ? first_candidate_id : pick_id;
  assign result_read_enable = first_issue | walk_take;
  assign result_read_address = split_read_id;

  // FP1 REGISTER
  rcc_clock_gate u_fp1_valid_gate (
    .clk       (clk),
    .enable    (first_issue | fp1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (fp1_valid_clock)
  );

  always_ff @(posedge fp1_valid_clock) begin
    if (reset) begin
      fp1_valid <= 1'b0;
    end else begin
      fp1_valid <= first_issue;
    end
  end

  rcc_clock_gate u_fp1_gate (
    .clk       (clk),
    .enable    (first_issue | reset),
    .scan_en   (scan_en),
    .gated_clk (fp1_clock)
  );

  always_ff @(posedge fp1_clock) begin
    fp1_id <= first_candidate_id;
    fp1_tail <= split_read_tail;
  end

  // FIRST RESPONSE
  assign first_link = member_read_data[0][8:0];
  assign first_last = first_link == fp1_tail;

  assign first_push_valid = fp1_valid;
  assign first_push.release_list = first_last;
  assign first_push.list_id = fp1_id;
  assign first_push.opcode = member_read_data[0][12:9];
  assign first_push.tag = member_read_data[0][24:13];
  assign first_push.source = member_read_data[0][36:25];
  assign first_push.value = result_read_data;

  assign cursor_valid = fp1_valid & ~first_last;
  assign cursor_id = fp1_id;
  assign cursor_slot = first_link;

  // WALK CHOICE
  rcc_round_robin #(
    .WIDTH (LIST_COUNT)
  ) u_walk_pick (
    .request (walk_pending),
    .pointer (walk_pointer),
    .found   (walk_found),
    .index   (walk_index)
  );

  // A list whose first member leaves while the walk has nothing queued goes straight to the next list register
  assign cursor_direct = cursor_valid & (~next_valid | walk_start) & ~pick_valid & ~walk_found;

  for (genvar group = 0; group < LIST_COUNT / 32; group++) begin : g_walk_pending
    logic pending_clock;

    rcc_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    ((cursor_valid & (cursor_id[6:5] == 2'(group))) | (walk_load & (walk_index[6:5] == 2'(group))) | reset),
      .scan_en   (scan_en),
      .gated_clk (pending_clock)
    );

    logic [31:0] pending_q;

    always_ff @(posedge pending_clock) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (reset) begin
          pending_q[bit_index] <= 1'b0;
        end else if (cursor_valid && !cursor_direct && cursor_id == 7'(group*32 + bit_index)) begin
          pending_q[bit_index] <= 1'b1;
        end else if (walk_load && walk_index == 7'(group*32 + bit_index)) begin
          pending_q[bit_index] <= 1'b0;
        end
      end
    end

    assign walk_pending[group*32 +: 32] = pending_q;
  end

  // PICK REGISTER
  // The pick is registered before it reads the list table, and the table read is registered before it addresses a bank
  assign walk_take = pick_valid & ~next_valid & ~first_issue;
  assign walk_load = walk_found & (~pick_valid | walk_take);

  rcc_clock_gate u_pick_valid_gate (
    .clk       (clk),
    .enable    (walk_load | pick_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (pick_valid_clock)
  );

  always_ff @(posedge pick_valid_clock) begin
    if (reset) begin
      pick_valid <= 1'b0;
      walk_pointer <= 7'd0;
    end else begin
      pick_valid <= walk_load | (pick_valid & ~walk_take);
      if (walk_load) begin
        walk_pointer <= walk_index + 7'd1;
      end
    end
  end

  rcc_clock_gate u_pick_gate (
    .clk       (clk),
    .enable    (walk_load | reset),
    .scan_en   (scan_en),
    .gated_clk (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_id <= walk_index;
  end

  // NEXT LIST REGISTER
  rcc_clock_gate u_next_valid_gate (
    .clk       (clk),
    .enable    (walk_take | cursor_direct | next_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (next_valid_clock)
  );

  always_ff @(posedge next_valid_clock) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_value_due <= 1'b0;
    end else begin
      next_valid <= walk_take | cursor_direct | (next_valid & ~walk_start);
      next_value_due <= walk_take;
    end
  end

  rcc_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (walk_take | cursor_direct | reset),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (walk_take) begin
      next_id <= pick_id;
      next_place <= split_read_place;
      next_tail <= split_read_tail;
    end else begin
      next_id <= fp1_id;
      next_place <= first_link;
      next_tail <= fp1_tail;
    end
  end

  // The value comes from the result store in the cycle after a take, or with the first member
  rcc_clock_gate u_next_value_gate (
    .clk       (clk),
    .enable    (next_value_due | cursor_direct | reset),
    .scan_en   (scan_en),
    .gated_clk (next_value_clock)
  );

  always_ff @(posedge next_value_clock) begin
    next_value <= result_read_data;
  end

  // W1 DATA
  // Further members live in pool slots, so the bank is 1 to 3
  always_comb begin
    case (w1_slot[8:7])
      2'd2: begin
        w1_member = member_read_data[2];
        w1_prefix = prefix_read_data[2];
      end
      2'd3: begin
        w1_member = member_read_data[3];
        w1_prefix = prefix_read_data[3];
      end
      default: begin
        w1_member = member_read_data[1];
        w1_prefix = prefix_read_data[1];
      end
    endcase
  end

  assign w1_link = w1_member[8:0];
  assign w1_last = w1_link == walk_tail;

  // WALK ISSUE
  // The next member is read as soon as the link arrives, and a link that finds no response credit is kept for later
  assign continue_list = w1_valid & ~w1_last;
  assign in_progress = continue_list | saved_valid;
  assign start_possible = next_valid & ~in_progress;
  assign walk_issue = (in_progress | start_possible) & (held_credit != 2'd0);
  assign walk_start = start_possible & (held_credit != 2'd0);

  always_comb begin
    if (continue_list) begin
      issue_slot = w1_link;
    end else if (saved_valid) begin
      issue_slot = saved_slot;
    end else begin
      issue_slot = next_place;
    end
  end

  // Bank 0 holds the heads, which only the first member path reads
  always_comb begin
    member_read_enable[0] = first_issue;
    member_read_address[0] = first_candidate_id;
    for (int bank = 1; bank < 4; bank++) begin
      member_read_enable[bank] = walk_issue & (issue_slot[8:7] == 2'(bank));
      member_read_address[bank] = issue_slot[6:0];
      prefix_read_enable[bank] = walk_issue & (issue_slot[8:7] == 2'(bank));
    end
  end

  assign prefix_read_address = issue_slot[6:0];

  // RESPONSE CREDITS HELD BY THE WALK
  // Two credits are held ahead of the reads, so the late link compare never reaches the ready logic
  assign has_work = walk_found | pick_valid | next_valid | saved_valid | w1_valid;
  assign walk_credit_take = has_work & (held_credit != 2'd2) & (response_credit > QUEUE_COUNT_WIDTH'(in_ready));
  assign walk_credit_return = has_work ? 2'd0 : held_credit;

  // WALK WAIT
  // Configuration reads at full rate take every freed response entry at acceptance. Once CLAIM_CYCLES entries
  // have been freed while it waited with no credit held, the walk holds in_ready low until it takes one.
  assign walk_blocked = has_work & (held_credit == 2'd0) & ~walk_credit_take;
  assign walk_hold = walk_blocked & (walk_wait == 5'(CLAIM_CYCLES));

  rcc_clock_gate u_walk_wait_gate (
    .clk       (clk),
    .enable    (walk_blocked | (walk_wait != 5'd0) | reset),
    .scan_en   (scan_en),
    .gated_clk (walk_wait_clock)
  );

  always_ff @(posedge walk_wait_clock) begin
    if (reset || !walk_blocked) begin
      walk_wait <= 5'd0;
    end else if (response_release && walk_wait != 5'(CLAIM_CYCLES)) begin
      walk_wait <= walk_wait + 5'd1;
    end
  end

  rcc_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (has_work | (held_credit != 2'd0) | walk_denied | reset),
    .scan_en   (scan_en),
    .gated_clk (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (reset) begin
      held_credit <= 2'd0;
      saved_valid <= 1'b0;
      walk_denied <= 1'b0;
    end else begin
      held_credit <= held_credit + 2'(walk_credit_take) - 2'(walk_issue) - walk_credit_return;
      if (continue_list && !walk_issue) begin
        saved_valid <= 1'b1;
      end else if (saved_valid && walk_issue) begin
        saved_valid <= 1'b0;
      end
      walk_denied <= pick_valid & ~next_valid & first_issue;
    end
    if (continue_list && !walk_issue) begin
      saved_slot <= w1_link;
    end
  end

  // LIST IN WALK
  rcc_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (walk_start | reset),
    .scan_en   (scan_en),
    .gated_clk (list_clock)
  );

  always_ff @(posedge list_clock) begin
    walk_id <= next_id;
    walk_tail <= next_tail;
    walk_value <= next_value_due ? result_read_data : next_value;
  end

  // W1 REGISTER
  rcc_clock_gate u_w1_valid_gate (
    .clk       (clk),
    .enable    (walk_issue | w1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (w1_valid_clock)
  );

  always_ff @(posedge w1_valid_clock) begin
    if (reset) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= walk_issue;
    end
  end

  rcc_clock_gate u_w1_gate (
    .clk       (clk),
    .enable    (walk_issue | reset),
    .scan_en   (scan_en),
    .gated_clk (w1_clock)
  );

  always_ff @(posedge w1_clock) begin
    w1_slot <= issue_slot;
    w1_id <= walk_start ? next_id : walk_id;
  end

  // W2 REGISTER
  rcc_clock_gate u_w2_valid_gate (
    .clk       (clk),
    .enable    (w1_valid | w2_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (w2_valid_clock)
  );

  always_ff @(posedge w2_valid_clock) begin
    if (reset) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
    end
  end

  rcc_clock_gate u_w2_gate (
    .clk       (clk),
    .enable    (w1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (w2_clock)
  );

  always_ff @(posedge w2_clock) begin
    w2_value <= walk_value;
    w2_prefix <= w1_prefix;
    w2_opcode <= w1_member[12:9];
    w2_tag <= w1_member[24:13];
    w2_source <= w1_member[36:25];
    w2_last <= w1_last;
    w2_slot <= w1_slot;
    w2_link <= w1_link;
    w2_id <= w1_id;
  end

  // MEMBER RESPONSE
  rcc_adder #(
    .WIDTH (64)
  ) u_member_adder (
    .a   (w2_value),
    .b   (w2_prefix),
    .sum (member_value)
  );

  assign walk_push_valid = w2_valid;
  assign walk_push.release_list = w2_last;
  assign walk_push.list_id = w2_id;
  assign walk_push.opcode = w2_opcode;
  assign walk_push.tag = w2_tag;
  assign walk_push.source = w2_source;
  assign walk_push.value = member_value;

  // SLOT RELEASES
  // The reserved tail of a list is the link of its last member, so it is released when that member is split
  assign slot_release_valid[0] = fp1_valid & first_last & (first_link[8:7] != 2'd0);
  assign slot_release_index[0] = first_link;
  assign slot_release_valid[1] = w2_valid;
  assign slot_release_index[1] = w2_slot;
  assign slot_release_valid[2] = w2_valid & w2_last;
  assign slot_release_index[2] = w2_link;

  // ACTIVITY
  // A list can be pending only if one was pending or added in the cycle before, so the registered flags stand
  // in for the ORs over the vectors and keep the unit gate's enable a few gates deep. The flags run on the unit
  // clock, which stops only while no list is pending or added.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_waiting <= 1'b0;
      walk_waiting <= 1'b0;
    end else begin
      first_waiting <= (|first_pending) | accept_valid;
      walk_waiting <= (|walk_pending) | cursor_valid;
    end
  end

  assign busy = first_waiting
              | first_candidate_valid
              | fp1_valid
              | walk_waiting
              | pick_valid
              | next_valid
              | next_value_due
              | saved_valid
              | w1_valid
              | w2_valid
              | (held_credit != 2'd0)
              | (walk_wait != 5'd0)
              | walk_denied;

endmodule
