// Window expiry in open order, close requests, and the close of a list into a merged add.
module rcc_scanner
  import rcc_pkg::*;
#(
  parameter int QUEUE_COUNT_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic [6:0]                   now,
  input  logic [6:0]                   window,

  // L1 ACCUMULATOR READS
  input  logic [3:0]                   l1_read,

  // L2 STAGE
  input  logic                         l2_valid,
  input  logic                         l2_allocate,
  input  logic [6:0]                   l2_id,
  input  logic [6:0]                   l2_open_time,
  input  logic                         l2_mark_valid,
  input  logic [6:0]                   l2_mark_id,

  // LIST TABLE
  output logic [6:0]                   scan_read_id,
  input  logic [2:0]                   scan_read_state,
  input  logic [6:0]                   scan_read_open_time,
  input  logic [8:0]                   scan_read_place,
  output logic [6:0]                   close_read_id,
  input  logic [8:0]                   close_read_place,
  input  logic [LIST_COUNT-1:0]        close_request,

  // EXPIRY MARKS
  output logic                         scan_mark_valid,
  output logic [6:0]                   scan_mark_id,
  output logic                         scan_entry_valid,
  output logic [6:0]                   scan_entry_set,
  output logic [1:0]                   scan_entry_way,

  // EGRESS CREDIT
  input  logic [QUEUE_COUNT_WIDTH-1:0] egress_credit,
  input  logic                         in_ready,
  input  logic                         egress_release,  // an egress entry freed at this edge
  output logic                         close_pick,
  output logic                         close_hold,      // close waited too long, in_ready must yield an entry

  // CLOSE CANDIDATE
  output logic                         close_head_valid,
  output logic [6:0]                   close_head_set,
  output logic [1:0]                   close_head_way,
  output logic                         close_forced,

  // KEY AND SUM READS
  output logic                         key_read_enable,
  output logic [6:0]                   key_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                  key_read_data,   // key in bits 56:0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][63:0]             acc_read_data,

  // C1 STAGE
  output logic                         close_queued_valid,
  output logic [6:0]                   close_queued_id,
  output logic                         free_entry_valid,
  output logic [6:0]                   free_entry_set,
  output logic [1:0]                   free_entry_way,
  output logic                         close_push_valid,
  output crossbar_t                    close_push,
  output logic                         busy             // lists in order, closes pending or in flight
);

  localparam int ORDER_DEPTH = 64;

  // OPEN ORDER QUEUE
  logic [6:0]  order_id   [ORDER_DEPTH];
  logic [6:0]  order_time [ORDER_DEPTH];
  logic [5:0]  order_write_pointer;
  logic [5:0]  order_read_pointer;
  logic [5:0]  head_pointer;
  logic [6:0]  order_count;
  logic        order_push;
  logic        order_pop;
  logic        head_valid;
  logic [6:0]  head_id;         // copy of the queue entry at the read pointer
  logic [6:0]  head_time;
  logic        expired;
  logic        mark;
  logic        order_clock;
  logic        head_clock;
  logic        mark_clock;

  // CLOSE REQUESTS AND CANDIDATES
  logic [LIST_COUNT-1:0] pending;
  logic        close_waiting;   // a close pending or requested in the cycle before
  logic        pick_found;
  logic [6:0]  pick_index;
  logic [6:0]  pick_pointer;
  logic [6:0]  candidate_id [2];
  logic [1:0]  candidate_count;
  logic [1:0]  count_after_pop;
  logic        close_blocked;
  logic [4:0]  close_wait;
  logic        close_wait_clock;
  logic [6:0]  close_head_id;
  logic        close_go;
  logic [4:0]  wait_count;
  logic [4:0]  head_wait;
  logic        candidate_clock;
  logic        wait_clock;

  // C1 REGISTER
  logic        c1_valid;
  logic [6:0]  c1_id;
  logic [6:0]  c1_set;
  logic [1:0]  c1_way;
  logic        c1_clock;
  logic        c1_valid_clock;

  // OPEN ORDER QUEUE
  // Lists open at most one per cycle and all age at the same rate, so the oldest open list is always at the head
  assign order_push = l2_valid & l2_allocate;

  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : g_order
    logic entry_clock;

    rcc_clock_gate u_order_entry_gate (
      .clk       (clk),
      .enable    ((order_push & (order_write_pointer == 6'(entry))) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [6:0] id_q;
    logic [6:0] time_q;

    always_ff @(posedge entry_clock) begin
      id_q <= l2_id;
      time_q <= l2_open_time;
    end

    assign order_id[entry] = id_q;
    assign order_time[entry] = time_q;
  end

  // HEAD REGISTER
  // The head entry is kept in a register beside the queue, so the list table is read by a register
  // A list pushed into an empty queue reaches the head one edge later, long before its window can end
  assign expired = head_valid & (7'(now - head_time) >= window);
  assign order_pop = expired;
  assign head_pointer = order_pop ? order_read_pointer + 6'd1 : order_read_pointer;

  rcc_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (order_push | order_pop | reset),
    .scan_en   (scan_en),
    .gated_clk (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (reset) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      order_write_pointer <= order_write_pointer + 6'(order_push);
      order_read_pointer <= order_read_pointer + 6'(order_pop);
      order_count <= order_count + 7'(order_push) - 7'(order_pop);
    end
  end

  rcc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (order_pop | (~head_valid & (order_count != 7'd0)) | reset),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= ~order_pop | (order_count != 7'd1);
    end
    head_id <= order_id[head_pointer];
    head_time <= order_time[head_pointer];
  end

  // EXPIRY MARK
  // A list closed early by the lookup or reused since leaves a stale head, which the state and open time reject
  assign scan_read_id = head_id;
  assign mark = expired
              & (scan_read_state == LIST_OPEN)
              & (scan_read_open_time == head_time)
              & ~(l2_valid & l2_mark_valid & (l2_mark_id == head_id));

  // The mark is registered before it reaches the entry state, so the entry turns CLOSING one cycle after the age test decided
  // A join at L1 in that cycle has written its sum by the second edge, before any close of the list can read
  rcc_clock_gate u_mark_gate (
    .clk       (clk),
    .enable    (mark | scan_mark_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    if (reset) begin
      scan_mark_valid <= 1'b0;
    end else begin
      scan_mark_valid <= mark;
    end
    scan_mark_id <= head_id;
    scan_entry_set <= scan_read_place[8:2];
    scan_entry_way <= scan_read_place[1:0];
  end

  assign scan_entry_valid = scan_mark_valid;

  // CLOSE REQUESTS
  rcc_round_robin #(
    .WIDTH (LIST_COUNT)
  ) u_pick (
    .request (pending),
    .pointer (pick_pointer),
    .found   (pick_found),
    .index   (pick_index)
  );

  // The candidate takes its egress entry when picked and leaves one for the request that in_ready may admit
  assign close_pick = pick_found & (count_after_pop != 2'd2) & (egress_credit > QUEUE_COUNT_WIDTH'(in_ready));

  // CLOSE WAIT
  // At full ingress rate in_ready hands every freed entry to the next request, so a close could wait forever.
  // Once CLAIM_CYCLES entries have been freed while it waited, the close holds in_ready low until it is picked.
  assign close_blocked = pick_found & (count_after_pop != 2'd2) & ~close_pick;
  assign close_hold = close_blocked & (close_wait == 5'(CLAIM_CYCLES));

  rcc_clock_gate u_close_wait_gate (
    .clk       (clk),
    .enable    (close_blocked | (close_wait != 5'd0) | reset),
    .scan_en   (scan_en),
    .gated_clk (close_wait_clock)
  );

  always_ff @(posedge close_wait_clock) begin
    if (reset || !close_blocked) begin
      close_wait <= 5'd0;
    end else if (egress_release && close_wait != 5'(CLAIM_CYCLES)) begin
      close_wait <= close_wait + 5'd1;
    end
  end

  for (genvar group = 0; group < LIST_COUNT / 32; group++) begin : g_pending
    logic pending_clock;

    rcc_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    ((|close_request[group*32 +: 32]) | (close_pick & (pick_index[6:5] == 2'(group))) | reset),
      .scan_en   (scan_en),
      .gated_clk (pending_clock)
    );

    logic [31:0] pending_q;

    always_ff @(posedge pending_clock) begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (reset) begin
          pending_q[bit_index] <= 1'b0;
        end else if (close_request[group*32 + bit_index]) begin
          pending_q[bit_index] <= 1'b1;
        end else if (close_pick && pick_index == 7'(group*32 + bit_index)) begin
          pending_q[bit_index] <= 1'b0;
        end
      end
    end

    assign pending[group*32 +: 32] = pending_q;
  end

  // CANDIDATE QUEUE OF TWO
  // A close that read in the last cycle leaves the queue at the next edge, and until then the entry behind it is the head
  assign count_after_pop = candidate_count - 2'(c1_valid);

  rcc_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (close_pick | c1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (reset) begin
      candidate_count <= 2'd0;
      pick_pointer <= 7'd0;
    end else begin
      candidate_count <= count_after_pop + 2'(close_pick);
      if (close_pick) begin
        pick_pointer <= pick_index + 7'd1;
      end
    end
    if (c1_valid) begin
      candidate_id[0] <= candidate_id[1];
    end
    if (close_pick) begin
      candidate_id[count_after_pop[0]] <= pick_index;
    end
  end

  assign close_head_valid = count_after_pop != 2'd0;
  assign close_head_id = c1_valid ? candidate_id[1] : candidate_id[0];

  // The set and way of a CLOSING list stay in the list table until the close, so the head reads them there
  assign close_read_id = close_head_id;
  assign close_head_set = close_read_place[8:2];
  assign close_head_way = close_read_place[1:0];

  // READ OUTCOME
  // Only the C1 valid flop waits for the L1 read of this cycle, and the rest of the engine follows it one edge later
  assign close_go = close_head_valid & ~l1_read[close_head_way];

  // FORCED CLOSE
  // A close blocked by joins for 16 cycles takes its accumulator port, and the join to that way goes single
  assign head_wait = c1_valid ? 5'd0 : wait_count;
  assign close_forced = head_wait == 5'(FORCE_CYCLES);

  rcc_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (close_head_valid | (wait_count != 5'd0) | reset),
    .scan_en   (scan_en),
    .gated_clk (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    if (reset) begin
      wait_count <= 5'd0;
    end else if (!close_head_valid) begin
      wait_count <= 5'd0;
    end else if (!close_forced) begin
      wait_count <= head_wait + 5'd1;
    end
  end

  // KEY READ, REPEATED WHILE THE HEAD CANDIDATE WAITS
  assign key_read_enable = close_head_valid;
  assign key_read_address = close_head_id;

  // C1 REGISTER
  rcc_clock_gate u_c1_valid_gate (
    .clk       (clk),
    .enable    (close_head_valid | c1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (c1_valid_clock)
  );

  always_ff @(posedge c1_valid_clock) begin
    if (reset) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= close_go;
    end
  end

  rcc_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (close_head_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (c1_clock)
  );

  always_ff @(posedge c1_clock) begin
    c1_id <= close_head_id;
    c1_set <= close_head_set;
    c1_way <= close_head_way;
  end

  // MERGED ADD
  assign close_push_valid = c1_valid;
  assign close_push.destination = key_read_data[56:45];
  assign close_push.list_id = c1_id;
  assign close_push.opcode = OPCODE_ADD;
  assign close_push.address = {key_read_data[44:0], 3'b000};
  assign close_push.operand = acc_read_data[c1_way];

  assign close_queued_valid = c1_valid;
  assign close_queued_id = c1_id;
  assign free_entry_valid = c1_valid;
  assign free_entry_set = c1_set;
  assign free_entry_way = c1_way;

  // ACTIVITY
  // A close can be pending only if one was pending or requested in the cycle before, so the registered flag
  // stands in for the OR over the vector and keeps the unit gate's enable a few gates deep. The flag runs on the
  // unit clock, which stops only while no close is pending or requested.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_waiting <= 1'b0;
    end else begin
      close_waiting <= (|pending) | (|close_request);
    end
  end

  assign busy = head_valid
              | (order_count != 7'd0)
              | scan_mark_valid
              | close_waiting
              | (candidate_count != 2'd0)
              | (wait_count != 5'd0)
              | c1_valid;

endmodule
