// Ingress register, request decode, configuration registers and the ready logic.
module rcc_ingress
  import rcc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         port_reset,
  input  logic                         scan_en,

  // REQUEST CHANNEL
  input  logic                         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0]                 in_flit,        // bits 159:152 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         in_ready,

  // L0 STAGE
  output logic                         l0_valid,
  output logic                         l0_combinable,
  output logic                         l0_single,
  output logic                         l0_config_read,
  output logic [6:0]                   l0_set,
  output logic [11:0]                  l0_destination,
  output logic [47:0]                  l0_address,
  output logic [3:0]                   l0_opcode,
  output logic [11:0]                  l0_source,
  output logic [11:0]                  l0_tag,
  output logic [63:0]                  l0_operand,     // configuration data for a read
  output logic [6:0]                   window,
  output logic [6:0]                   window_next,

  // RESOURCE EVENTS
  input  logic                         close_hold,
  input  logic                         walk_hold,
  input  logic                         l2_id_release,
  input  logic                         l2_egress_release,
  input  logic                         id_release_applied,
  input  logic                         egress_send,
  input  logic                         close_pick,
  input  logic                         response_queue_pop,
  input  logic                         walk_credit_take,
  input  logic [1:0]                   walk_credit_return,

  // CREDITS
  output logic [QUEUE_COUNT_WIDTH-1:0] egress_credit,
  output logic [QUEUE_COUNT_WIDTH-1:0] response_credit,
  output logic                         initial_credit_tick
);

  localparam int WIDE = QUEUE_COUNT_WIDTH + 2;

  logic        accept;
  logic        config_read_accept;
  logic        l0_clock;
  logic        l0_valid_clock;
  logic        config_clock;
  logic        quarantine_clock;
  logic [63:0] l0_request_operand;
  logic        l0_is_add;
  logic        l0_config_write;
  logic [6:0]  window_written;
  logic [15:0] class_enable;
  logic [63:0] config_data;
  logic [11:0] quarantine_count;
  logic        quarantine_done;
  logic        quarantine_done_next;
  logic [7:0]  id_credit;
  logic [8:0]  id_credit_next;
  logic [WIDE-1:0] egress_credit_next;
  logic [WIDE-1:0] response_credit_next;
  logic        in_ready_next;

  (* keep *) logic status_error;   // STATUS bit 0, reserved for the sticky error flag

  assign accept = in_valid & in_ready;
  assign config_read_accept = accept & (in_flit[115:112] == OPCODE_CONFIG_READ);

  // L0 REGISTER
  rcc_clock_gate u_l0_valid_gate (
    .clk       (clk),
    .enable    (accept | l0_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (l0_valid_clock)
  );

  always_ff @(posedge l0_valid_clock) begin
    if (reset) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= accept;
    end
  end

  rcc_clock_gate u_l0_gate (
    .clk       (clk),
    .enable    (accept | reset),
    .scan_en   (scan_en),
    .gated_clk (l0_clock)
  );

  always_ff @(posedge l0_clock) begin
    l0_request_operand <= in_flit[63:0];
    l0_address <= in_flit[111:64];
    l0_opcode <= in_flit[115:112];
    l0_tag <= in_flit[127:116];
    l0_source <= in_flit[139:128];
    l0_destination <= in_flit[151:140];
  end

  // DECODE
  // The low opcode bit is a don't-care, so the saturating add of the next stepping is combined today
  assign l0_is_add = l0_opcode[3:1] == OPCODE_ADD[3:1];
  assign l0_combinable = l0_valid & l0_is_add & (l0_address[2:0] == 3'd0) & class_enable[l0_destination[11:8]];
  assign l0_config_write = l0_valid & (l0_opcode == OPCODE_CONFIG_WRITE);
  assign l0_config_read = l0_valid & (l0_opcode == OPCODE_CONFIG_READ);
  assign l0_single = l0_valid & ~l0_combinable & ~l0_config_write & ~l0_config_read;
  assign l0_set = l0_destination[6:0] ^ l0_address[9:3];

  // CONFIGURATION REGISTERS
  always_comb begin
    if (l0_request_operand[6:0] < WINDOW_MIN) begin
      window_written = WINDOW_MIN;
    end else if (l0_request_operand[6:0] > WINDOW_MAX) begin
      window_written = WINDOW_MAX;
    end else begin
      window_written = l0_request_operand[6:0];
    end
  end

  rcc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (l0_config_write | reset),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  // The lookup derives its age bounds from the window of the next cycle
  always_comb begin
    if (reset) begin
      window_next = WINDOW_RESET;
    end else if (l0_config_write && l0_address[5:3] == 3'd0) begin
      window_next = window_written;
    end else begin
      window_next = window;
    end
  end

  always_ff @(posedge config_clock) begin
    window <= window_next;
    if (reset) begin
      class_enable <= ENABLE_RESET;
    end else if (l0_address[5:3] == 3'd1) begin
      class_enable <= l0_request_operand[15:0];
    end
  end

  // STATUS BIT 0
  // A kept tie cell drives this input of the read multiplexer instead of a constant, so that the B stepping can
  // move it to the spare flop of the sticky error flag.
  rcc_tie_low u_status_tie (
    .low (status_error)
  );

  // Registers 3 to 7 read as zero
  always_comb begin
    case (l0_address[5:3])
      3'd0:    config_data = {57'd0, window};
      3'd1:    config_data = {48'd0, class_enable};
      3'd2:    config_data = {63'd0, status_error};
      default: config_data = 64'd0;
    endcase
  end

  assign l0_operand = l0_config_read ? config_data : l0_request_operand;

  // QUARANTINE AFTER RESET
  rcc_clock_gate u_quarantine_gate (
    .clk       (clk),
    .enable    (~quarantine_done | reset),
    .scan_en   (scan_en),
    .gated_clk (quarantine_clock)
  );

  assign quarantine_done_next = quarantine_done | (quarantine_count == 12'(QUARANTINE - 1));

  always_ff @(posedge quarantine_clock) begin
    if (reset) begin
      quarantine_count <= '0;
      quarantine_done <= 1'b0;
    end else begin
      quarantine_count <= quarantine_count + 12'd1;
      quarantine_done <= quarantine_done_next;
    end
  end

  // Result credits are granted in cycles 16 to 23 after the reset ends
  assign initial_credit_tick = ~quarantine_done & (quarantine_count >= 12'd15) & (quarantine_count <= 12'd22);

  // CREDITS OF THE REQUESTS IN FLIGHT
  // Every accepted packet reserves a list ID and an egress entry until L2 resolves it
  assign id_credit_next = {1'b0, id_credit} - 9'(accept) + 9'(l2_id_release) + 9'(id_release_applied);
  assign egress_credit_next = WIDE'(egress_credit) - WIDE'(accept) + WIDE'(l2_egress_release) + WIDE'(egress_send) - WIDE'(close_pick);
  assign response_credit_next = WIDE'(response_credit) - WIDE'(config_read_accept) - WIDE'(walk_credit_take) + WIDE'(walk_credit_return) + WIDE'(response_queue_pop);

  // A close or the walk that has waited too long for an entry gets the next one, ahead of the ingress channel
  assign in_ready_next = ~reset & quarantine_done_next & (id_credit_next != 9'd0) & (egress_credit_next != WIDE'(0)) & (response_credit_next != WIDE'(0))
                       & ~close_hold & ~walk_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      id_credit <= 8'(LIST_COUNT);
      egress_credit <= QUEUE_COUNT_WIDTH'(QUEUE_DEPTH);
      response_credit <= QUEUE_COUNT_WIDTH'(QUEUE_DEPTH);
    end else begin
      id_credit <= id_credit_next[7:0];
      egress_credit <= egress_credit_next[QUEUE_COUNT_WIDTH-1:0];
      response_credit <= response_credit_next[QUEUE_COUNT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
    end
  end

endmodule
