// Egress queue of merged adds and single requests, sent on crossbar credits.
module rcc_egress
  import rcc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  // PUSHES
  input  logic         close_push_valid,
  input  crossbar_t    close_push,
  input  logic         single_push_valid,
  input  crossbar_t    single_push,

  // CROSSBAR REQUEST CHANNEL
  output logic         xreq_valid,
  output logic [159:0] xreq_flit,
  input  logic         xreq_credit,

  // SEND EVENTS
  output logic         dequeue,
  output logic         send_valid,
  output logic [6:0]   send_id
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  crossbar_t                queue [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [5:0]               credit_count;
  logic                     credit_input;
  logic                     send;
  logic [1:0]               push_count;
  crossbar_t                head_entry;
  crossbar_t                output_entry;
  logic                     control_clock;
  logic                     output_clock;

  // Pointers wrap at QUEUE_DEPTH, which need not be a power of two
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + POINTER_WIDTH'(1);
  endfunction

  // CROSSBAR CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_input <= 1'b0;
      credit_count <= 6'd0;
    end else begin
      credit_input <= xreq_credit;
      credit_count <= credit_count + 6'(credit_input) - 6'(send);
    end
  end

  assign send = (count != '0) & (credit_count != 6'd0);

  // QUEUE
  assign push_count = 2'(close_push_valid) + 2'(single_push_valid);
  assign second_pointer = next_pointer(write_pointer);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic close_here;
    logic single_here;
    logic entry_clock;

    // Closes go ahead of a single pushed in the same cycle
    assign close_here = close_push_valid & (write_pointer == POINTER_WIDTH'(entry));
    assign single_here = single_push_valid & ((close_push_valid ? second_pointer : write_pointer) == POINTER_WIDTH'(entry));

    rcc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (close_here | single_here | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    crossbar_t entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= close_here ? close_push : single_push;
    end

    assign queue[entry] = entry_q;
  end

  rcc_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (close_push_valid | single_push_valid | send | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_count == 2'd2) begin
        write_pointer <= next_pointer(second_pointer);
      end else if (push_count == 2'd1) begin
        write_pointer <= second_pointer;
      end
      if (send) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(send);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (port_reset) begin
      xreq_valid <= 1'b0;
    end else begin
      xreq_valid <= send;
    end
  end

  rcc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  assign head_entry = queue[read_pointer];

  always_ff @(posedge output_clock) begin
    output_entry <= head_entry;
  end

  assign xreq_flit = {8'd0, output_entry.destination, 12'd0, 5'd0, output_entry.list_id, output_entry.opcode, output_entry.address, output_entry.operand};

  // A list counts as sent at the edge where the crossbar samples its flit, so a
  // result sampled one edge earlier still finds the list waiting to be sent.
  assign dequeue = send;
  assign send_valid = xreq_valid;
  assign send_id = output_entry.list_id;

endmodule
