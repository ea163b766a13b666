// Reduction cache of one switch port, combining fetch-and-add requests to the crossbar.
module rcc
  import rcc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8     // egress and response queue entries, 4 to 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,         // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // WEST, PORT
  input  logic         in_valid,
  input  logic [159:0] in_flit,
  output logic         in_ready,
  output logic         rsp_valid,
  output logic [95:0]  rsp_flit,
  input  logic         rsp_ready,

  // EAST, CROSSBAR
  output logic         xreq_valid,
  output logic [159:0] xreq_flit,
  input  logic         xreq_credit,
  input  logic         xret_valid,
  input  logic [95:0]  xret_flit,
  output logic         xret_credit
);

  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic                         reset;
  logic                         port_reset;

  // UNIT CLOCKS
  logic                         lookup_clock;
  logic                         accumulate_clock;
  logic                         wait_list_clock;
  logic                         scanner_clock;
  logic                         egress_clock;
  logic                         split_clock;
  logic                         response_clock;
  logic                         lookup_busy;
  logic                         wait_list_busy;
  logic                         scanner_busy;
  logic                         egress_busy;
  logic                         split_busy;
  logic                         response_busy;

  // INGRESS
  logic                         l0_valid;
  logic                         l0_combinable;
  logic                         l0_single;
  logic                         l0_config_read;
  logic [6:0]                   l0_set;
  logic [11:0]                  l0_destination;
  logic [47:0]                  l0_address;
  logic [3:0]                   l0_opcode;
  logic [11:0]                  l0_source;
  logic [11:0]                  l0_tag;
  logic [63:0]                  l0_operand;
  logic [6:0]                   window;
  logic [6:0]                   window_next;
  logic [QUEUE_COUNT_WIDTH-1:0] egress_credit;
  logic [QUEUE_COUNT_WIDTH-1:0] response_credit;
  logic                         initial_credit_tick;

  // LOOKUP
  logic [6:0]                   now;
  logic                         tag_read_enable;
  logic [6:0]                   tag_read_address;
  logic [3:0][63:0]             tag_read_data;
  logic [3:0]                   tag_write_enable;
  logic [6:0]                   tag_write_address;
  logic [63:0]                  tag_write_data;
  logic [3:0]                   l1_read;
  logic [6:0]                   l1_set;
  logic                         config_response_valid;
  response_t                    config_response;
  logic                         l2_valid;
  logic                         l2_join;
  logic                         l2_allocate;
  logic                         l2_single;
  logic [6:0]                   l2_set;
  logic [1:0]                   l2_way;
  logic [6:0]                   l2_id;
  logic [6:0]                   l2_open_time;
  logic                         l2_bypass;
  logic                         l2_mark_valid;
  logic [6:0]                   l2_mark_id;
  logic [11:0]                  l2_destination;
  logic [47:0]                  l2_address;
  logic [3:0]                   l2_opcode;
  logic [11:0]                  l2_source;
  logic [11:0]                  l2_tag;
  logic [63:0]                  l2_operand;
  logic                         single_push_valid;
  crossbar_t                    single_push;

  // ACCUMULATE
  logic [3:0]                   acc_read_enable;
  logic [3:0][6:0]              acc_read_address;
  logic [3:0][63:0]             acc_read_data;
  logic [3:0]                   acc_write_enable;
  logic [6:0]                   acc_write_address;
  logic [63:0]                  acc_write_data;
  logic [63:0]                  l2_prefix;

  // WAIT LIST AND LIST TABLE
  logic [8:0]                   slot_free_count;
  logic [6:0]                   id_first_free;
  logic [6:0]                   id_second_free;
  logic                         id_release_applied;
  logic [LIST_COUNT-1:0]        close_request;
  logic [6:0]                   scan_read_id;
  logic [2:0]                   scan_read_state;
  logic [6:0]                   scan_read_open_time;
  logic [8:0]                   scan_read_place;
  logic [6:0]                   close_read_id;
  logic [8:0]                   close_read_place;
  logic [6:0]                   return_read_id;
  logic [2:0]                   return_read_state;
  logic [6:0]                   split_read_id;
  logic [8:0]                   split_read_tail;
  logic [8:0]                   split_read_place;
  logic [3:0]                   member_write_enable;
  logic [6:0]                   member_write_address;
  logic [63:0]                  member_write_data;
  logic [3:0]                   prefix_write_enable;
  logic [3:0][6:0]              prefix_write_address;
  logic [3:0][63:0]             prefix_write_data;

  // SCANNER
  logic                         scan_mark_valid;
  logic [6:0]                   scan_mark_id;
  logic                         scan_entry_valid;
  logic [6:0]                   scan_entry_set;
  logic [1:0]                   scan_entry_way;
  logic                         close_pick;
  logic                         close_hold;
  logic                         close_head_valid;
  logic [6:0]                   close_head_set;
  logic [1:0]                   close_head_way;
  logic                         close_forced;
  logic                         key_read_enable;
  logic [6:0]                   key_read_address;
  logic [63:0]                  key_read_data;
  logic                         close_queued_valid;
  logic [6:0]                   close_queued_id;
  logic                         free_entry_valid;
  logic [6:0]                   free_entry_set;
  logic [1:0]                   free_entry_way;
  logic                         close_push_valid;
  crossbar_t                    close_push;

  // EGRESS AND RETURN
  logic                         egress_dequeue;
  logic                         send_valid;
  logic [6:0]                   send_id;
  logic                         result_valid;
  logic                         accept_valid;
  logic [6:0]                   accept_id;
  logic                         result_write_enable;
  logic [6:0]                   result_write_address;
  logic [63:0]                  result_write_data;

  // SPLIT AND RESPONSE
  logic [1:0]                   priority_count;
  logic                         walk_credit_take;
  logic                         walk_hold;
  logic [1:0]                   walk_credit_return;
  logic                         first_push_valid;
  response_t                    first_push;
  logic                         walk_push_valid;
  response_t                    walk_push;
  logic                         cursor_valid;
  logic [6:0]                   cursor_id;
  logic [8:0]                   cursor_slot;
  logic [2:0]                   slot_release_valid;
  logic [2:0][8:0]              slot_release_index;
  logic                         result_read_enable;
  logic [6:0]                   result_read_address;
  logic [63:0]                  result_read_data;
  logic [3:0]                   member_read_enable;
  logic [3:0][6:0]              member_read_address;
  logic [3:0][63:0]             member_read_data;
  logic [3:1]                   prefix_read_enable;
  logic [6:0]                   prefix_read_address;
  logic [3:1][63:0]             prefix_read_data;
  logic                         queue_pop;
  logic                         release_list_valid;
  logic [6:0]                   release_list_id;
  logic                         withhold;

  // SCAN CHAINS
  // The chains are stitched after synthesis, which drives scan_out from the last flop of each chain
  assign scan_out = 16'd0;

  // RESET
  rcc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  // UNIT CLOCK GATES
  // These gates sit near the clock root, so each enable is an OR of registered flags with no decode, and it must
  // cover every bank enable of its unit in the same cycle. The L0 and return registers load in the cycle of their
  // port valid, which no flag foresees, so their gates stay on clk.
  rcc_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (l0_valid | lookup_busy | l2_valid | scan_entry_valid | free_entry_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (lookup_clock)
  );

  rcc_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (lookup_busy | l2_valid | close_head_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clock)
  );

  rcc_clock_gate u_wait_list_gate (
    .clk       (clk),
    .enable    (l2_valid | wait_list_busy | scan_mark_valid | close_queued_valid | send_valid | result_valid
                | first_push_valid | walk_push_valid | release_list_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (wait_list_clock)
  );

  rcc_clock_gate u_scanner_gate (
    .clk       (clk),
    .enable    (l2_valid | scanner_busy | reset),
    .scan_en   (scan_en),
    .gated_clk (scanner_clock)
  );

  rcc_clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (single_push_valid | close_push_valid | egress_busy | reset),
    .scan_en   (scan_en),
    .gated_clk (egress_clock)
  );

  rcc_clock_gate u_split_gate (
    .clk       (clk),
    .enable    (result_valid | split_busy | reset),
    .scan_en   (scan_en),
    .gated_clk (split_clock)
  );

  // The output register takes the port reset, one cycle ahead of the internal one
  rcc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (config_response_valid | first_push_valid | walk_push_valid | response_busy | port_reset),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  // INGRESS, L0
  rcc_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_flit             (in_flit),
    .in_ready            (in_ready),
    .l0_valid            (l0_valid),
    .l0_combinable       (l0_combinable),
    .l0_single           (l0_single),
    .l0_config_read      (l0_config_read),
    .l0_set              (l0_set),
    .l0_destination      (l0_destination),
    .l0_address          (l0_address),
    .l0_opcode           (l0_opcode),
    .l0_source           (l0_source),
    .l0_tag              (l0_tag),
    .l0_operand          (l0_operand),
    .window              (window),
    .window_next         (window_next),
    .close_hold          (close_hold),
    .walk_hold           (walk_hold),
    .l2_id_release       (l2_valid & ~l2_allocate & ~l2_single),
    .l2_egress_release   (l2_valid & ~l2_single),
    .id_release_applied  (id_release_applied),
    .egress_send         (egress_dequeue),
    .close_pick          (close_pick),
    .response_queue_pop  (queue_pop),
    .walk_credit_take    (walk_credit_take),
    .walk_credit_return  (walk_credit_return),
    .egress_credit       (egress_credit),
    .response_credit     (response_credit),
    .initial_credit_tick (initial_credit_tick)
  );

  // LOOKUP, L1 AND L2
  rcc_lookup u_lookup (
    .clk                   (clk),
    .unit_clk              (lookup_clock),
    .reset                 (reset),
    .scan_en               (scan_en),
    .l0_valid              (l0_valid),
    .l0_combinable         (l0_combinable),
    .l0_single             (l0_single),
    .l0_config_read        (l0_config_read),
    .l0_set                (l0_set),
    .l0_destination        (l0_destination),
    .l0_address            (l0_address),
    .l0_opcode             (l0_opcode),
    .l0_source             (l0_source),
    .l0_tag                (l0_tag),
    .l0_operand            (l0_operand),
    .window_next           (window_next),
    .now                   (now),
    .tag_read_enable       (tag_read_enable),
    .tag_read_address      (tag_read_address),
    .tag_read_data         (tag_read_data),
    .tag_write_enable      (tag_write_enable),
    .tag_write_address     (tag_write_address),
    .tag_write_data        (tag_write_data),
    .slot_free_count       (slot_free_count),
    .id_first_free         (id_first_free),
    .id_second_free        (id_second_free),
    .close_head_valid      (close_head_valid),
    .close_head_way        (close_head_way),
    .close_forced          (close_forced),
    .scan_entry_valid      (scan_entry_valid),
    .scan_entry_set        (scan_entry_set),
    .scan_entry_way        (scan_entry_way),
    .free_entry_valid      (free_entry_valid),
    .free_entry_set        (free_entry_set),
    .free_entry_way        (free_entry_way),
    .l1_read               (l1_read),
    .l1_set                (l1_set),
    .config_response_valid (config_response_valid),
    .config_response       (config_response),
    .l2_valid              (l2_valid),
    .l2_join               (l2_join),
    .l2_allocate           (l2_allocate),
    .l2_single             (l2_single),
    .l2_set                (l2_set),
    .l2_way                (l2_way),
    .l2_id                 (l2_id),
    .l2_open_time          (l2_open_time),
    .l2_bypass             (l2_bypass),
    .l2_mark_valid         (l2_mark_valid),
    .l2_mark_id            (l2_mark_id),
    .l2_destination        (l2_destination),
    .l2_address            (l2_address),
    .l2_opcode             (l2_opcode),
    .l2_source             (l2_source),
    .l2_tag                (l2_tag),
    .l2_operand            (l2_operand),
    .busy                  (lookup_busy)
  );

  // SINGLE REQUEST TO THE EGRESS QUEUE AT THE END OF L2
  assign single_push_valid = l2_valid & l2_single;
  assign single_push.destination = l2_destination;
  assign single_push.list_id = l2_id;
  assign single_push.opcode = l2_opcode;
  assign single_push.address = l2_address;
  assign single_push.operand = l2_operand;

  // ACCUMULATE, L2
  rcc_accumulate u_accumulate (
    .clk               (accumulate_clock),
    .reset             (reset),
    .scan_en           (scan_en),
    .l1_read           (l1_read),
    .l1_set            (l1_set),
    .close_head_valid  (close_head_valid),
    .close_head_way    (close_head_way),
    .close_head_set    (close_head_set),
    .acc_read_enable   (acc_read_enable),
    .acc_read_address  (acc_read_address),
    .acc_read_data     (acc_read_data),
    .acc_write_enable  (acc_write_enable),
    .acc_write_address (acc_write_address),
    .acc_write_data    (acc_write_data),
    .l2_valid          (l2_valid),
    .l2_join           (l2_join),
    .l2_allocate       (l2_allocate),
    .l2_set            (l2_set),
    .l2_way            (l2_way),
    .l2_bypass         (l2_bypass),
    .l2_operand        (l2_operand),
    .l2_prefix         (l2_prefix)
  );

  // WAIT LIST, L3, AND LIST TABLE
  rcc_wait_list u_wait_list (
    .clk                  (wait_list_clock),
    .reset                (reset),
    .scan_en              (scan_en),
    .l2_valid             (l2_valid),
    .l2_join              (l2_join),
    .l2_allocate          (l2_allocate),
    .l2_single            (l2_single),
    .l2_set               (l2_set),
    .l2_way               (l2_way),
    .l2_id                (l2_id),
    .l2_open_time         (l2_open_time),
    .l2_mark_valid        (l2_mark_valid),
    .l2_mark_id           (l2_mark_id),
    .l2_destination       (l2_destination),
    .l2_address           (l2_address),
    .l2_opcode            (l2_opcode),
    .l2_source            (l2_source),
    .l2_tag               (l2_tag),
    .l2_prefix            (l2_prefix),
    .slot_free_count      (slot_free_count),
    .id_first_free        (id_first_free),
    .id_second_free       (id_second_free),
    .id_release_applied   (id_release_applied),
    .slot_release_valid   (slot_release_valid),
    .slot_release_index   (slot_release_index),
    .scan_mark_valid      (scan_mark_valid),
    .scan_mark_id         (scan_mark_id),
    .close_queued_valid   (close_queued_valid),
    .close_queued_id      (close_queued_id),
    .send_valid           (send_valid),
    .send_id              (send_id),
    .result_valid         (result_valid),
    .accept_id            (accept_id),
    .cursor_valid         (cursor_valid),
    .cursor_id            (cursor_id),
    .cursor_slot          (cursor_slot),
    .release_list_valid   (release_list_valid),
    .release_list_id      (release_list_id),
    .close_request        (close_request),
    .scan_read_id         (scan_read_id),
    .scan_read_state      (scan_read_state),
    .scan_read_open_time  (scan_read_open_time),
    .scan_read_place      (scan_read_place),
    .close_read_id        (close_read_id),
    .close_read_place     (close_read_place),
    .return_read_id       (return_read_id),
    .return_read_state    (return_read_state),
    .split_read_id        (split_read_id),
    .split_read_tail      (split_read_tail),
    .split_read_place     (split_read_place),
    .member_write_enable  (member_write_enable),
    .member_write_address (member_write_address),
    .member_write_data    (member_write_data),
    .prefix_write_enable  (prefix_write_enable),
    .prefix_write_address (prefix_write_address),
    .prefix_write_data    (prefix_write_data),
    .busy                 (wait_list_busy)
  );

  // SCANNER AND CLOSE
  rcc_scanner #(
    .QUEUE_COUNT_WIDTH (QUEUE_COUNT_WIDTH)
  ) u_scanner (
    .clk                 (scanner_clock),
    .reset               (reset),
    .scan_en             (scan_en),
    .now                 (now),
    .window              (window),
    .l1_read             (l1_read),
    .l2_valid            (l2_valid),
    .l2_allocate         (l2_allocate),
    .l2_id               (l2_id),
    .l2_open_time        (l2_open_time),
    .l2_mark_valid       (l2_mark_valid),
    .l2_mark_id          (l2_mark_id),
    .scan_read_id        (scan_read_id),
    .scan_read_state     (scan_read_state),
    .scan_read_open_time (scan_read_open_time),
    .scan_read_place     (scan_read_place),
    .close_read_id       (close_read_id),
    .close_read_place    (close_read_place),
    .close_request       (close_request),
    .scan_mark_valid     (scan_mark_valid),
    .scan_mark_id        (scan_mark_id),
    .scan_entry_valid    (scan_entry_valid),
    .scan_entry_set      (scan_entry_set),
    .scan_entry_way      (scan_entry_way),
    .egress_credit       (egress_credit),
    .in_ready            (in_ready),
    .egress_release      (egress_dequeue | (l2_valid & ~l2_single)),
    .close_pick          (close_pick),
    .close_hold          (close_hold),
    .close_head_valid    (close_head_valid),
    .close_head_set      (close_head_set),
    .close_head_way      (close_head_way),
    .close_forced        (close_forced),
    .key_read_enable     (key_read_enable),
    .key_read_address    (key_read_address),
    .key_read_data       (key_read_data),
    .acc_read_data       (acc_read_data),
    .close_queued_valid  (close_queued_valid),
    .close_queued_id     (close_queued_id),
    .free_entry_valid    (free_entry_valid),
    .free_entry_set      (free_entry_set),
    .free_entry_way      (free_entry_way),
    .close_push_valid    (close_push_valid),
    .close_push          (close_push),
    .busy                (scanner_busy)
  );

  // EGRESS
  rcc_egress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_egress (
    .clk               (clk),
    .unit_clk          (egress_clock),
    .reset             (reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .close_push_valid  (close_push_valid),
    .close_push        (close_push),
    .single_push_valid (single_push_valid),
    .single_push       (single_push),
    .xreq_valid        (xreq_valid),
    .xreq_flit         (xreq_flit),
    .xreq_credit       (xreq_credit),
    .dequeue           (egress_dequeue),
    .send_valid        (send_valid),
    .send_id           (send_id),
    .busy              (egress_busy)
  );

  // RETURN
  rcc_return u_return (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .scan_en              (scan_en),
    .xret_valid           (xret_valid),
    .xret_flit            (xret_flit),
    .xret_credit          (xret_credit),
    .return_read_id       (return_read_id),
    .return_read_state    (return_read_state),
    .result_valid         (result_valid),
    .accept_valid         (accept_valid),
    .accept_id            (accept_id),
    .result_write_enable  (result_write_enable),
    .result_write_address (result_write_address),
    .result_write_data    (result_write_data),
    .initial_credit_tick  (initial_credit_tick),
    .withhold             (withhold)
  );

  // SPLIT
  rcc_split #(
    .QUEUE_COUNT_WIDTH (QUEUE_COUNT_WIDTH)
  ) u_split (
    .clk                 (split_clock),
    .reset               (reset),
    .scan_en             (scan_en),
    .accept_valid        (accept_valid),
    .accept_id           (accept_id),
    .priority_count      (priority_count),
    .response_credit     (response_credit),
    .in_ready            (in_ready),
    .response_release    (queue_pop),
    .walk_credit_take    (walk_credit_take),
    .walk_hold           (walk_hold),
    .walk_credit_return  (walk_credit_return),
    .first_push_valid    (first_push_valid),
    .first_push          (first_push),
    .walk_push_valid     (walk_push_valid),
    .walk_push           (walk_push),
    .split_read_id       (split_read_id),
    .split_read_tail     (split_read_tail),
    .split_read_place    (split_read_place),
    .cursor_valid        (cursor_valid),
    .cursor_id           (cursor_id),
    .cursor_slot         (cursor_slot),
    .slot_release_valid  (slot_release_valid),
    .slot_release_index  (slot_release_index),
    .result_read_enable  (result_read_enable),
    .result_read_address (result_read_address),
    .result_read_data    (result_read_data),
    .member_read_enable  (member_read_enable),
    .member_read_address (member_read_address),
    .member_read_data    (member_read_data),
    .prefix_read_enable  (prefix_read_enable),
    .prefix_read_address (prefix_read_address),
    .prefix_read_data    (prefix_read_data),
    .busy                (split_busy)
  );

  // RESPONSE
  rcc_response #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_response (
    .clk                (response_clock),
    .reset              (reset),
    .port_reset         (port_reset),
    .scan_en            (scan_en),
    .first_push_valid   (first_push_valid),
    .first_push         (first_push),
    .config_push_valid  (config_response_valid),
    .config_push        (config_response),
    .walk_push_valid    (walk_push_valid),
    .walk_push          (walk_push),
    .rsp_valid          (rsp_valid),
    .rsp_flit           (rsp_flit),
    .rsp_ready          (rsp_ready),
    .priority_count     (priority_count),
    .queue_pop          (queue_pop),
    .release_list_valid (release_list_valid),
    .release_list_id    (release_list_id),
    .withhold           (withhold),
    .busy               (response_busy)
  );

  // TAG MEMORIES, ONE PER WAY

  rcc_sram_128x64 u_tag0 (
    .read_clk      (lookup_clock),
    .write_clk     (lookup_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[0]),
    .write_enable  (tag_write_enable[0]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  rcc_sram_128x64 u_tag1 (
    .read_clk      (lookup_clock),
    .write_clk     (lookup_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[1]),
    .write_enable  (tag_write_enable[1]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  rcc_sram_128x64 u_tag2 (
    .read_clk      (lookup_clock),
    .write_clk     (lookup_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[2]),
    .write_enable  (tag_write_enable[2]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  rcc_sram_128x64 u_tag3 (
    .read_clk      (lookup_clock),
    .write_clk     (lookup_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (tag_read_enable),
    .read_address  (tag_read_address),
    .read_data     (tag_read_data[3]),
    .write_enable  (tag_write_enable[3]),
    .write_address (tag_write_address),
    .write_data    (tag_write_data)
  );

  // ACCUMULATOR MEMORIES, ONE PER WAY

  rcc_sram_128x64 u_acc0 (
    .read_clk      (accumulate_clock),
    .write_clk     (accumulate_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (acc_read_enable[0]),
    .read_address  (acc_read_address[0]),
    .read_data     (acc_read_data[0]),
    .write_enable  (acc_write_enable[0]),
    .write_address (acc_write_address),
    .write_data    (acc_write_data)
  );

  rcc_sram_128x64 u_acc1 (
    .read_clk      (accumulate_clock),
    .write_clk     (accumulate_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (acc_read_enable[1]),
    .read_address  (acc_read_address[1]),
    .read_data     (acc_read_data[1]),
    .write_enable  (acc_write_enable[1]),
    .write_address (acc_write_address),
    .write_data    (acc_write_data)
  );

  rcc_sram_128x64 u_acc2 (
    .read_clk      (accumulate_clock),
    .write_clk     (accumulate_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (acc_read_enable[2]),
    .read_address  (acc_read_address[2]),
    .read_data     (acc_read_data[2]),
    .write_enable  (acc_write_enable[2]),
    .write_address (acc_write_address),
    .write_data    (acc_write_data)
  );

  rcc_sram_128x64 u_acc3 (
    .read_clk      (accumulate_clock),
    .write_clk     (accumulate_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (acc_read_enable[3]),
    .read_address  (acc_read_address[3]),
    .read_data     (acc_read_data[3]),
    .write_enable  (acc_write_enable[3]),
    .write_address (acc_write_address),
    .write_data    (acc_write_data)
  );

  // WAIT LIST MEMBER WORDS, ONE BANK PER QUARTER OF THE SLOTS

  rcc_sram_128x64 u_wlm0 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (member_read_enable[0]),
    .read_address  (member_read_address[0]),
    .read_data     (member_read_data[0]),
    .write_enable  (member_write_enable[0]),
    .write_address (member_write_address),
    .write_data    (member_write_data)
  );

  rcc_sram_128x64 u_wlm1 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (member_read_enable[1]),
    .read_address  (member_read_address[1]),
    .read_data     (member_read_data[1]),
    .write_enable  (member_write_enable[1]),
    .write_address (member_write_address),
    .write_data    (member_write_data)
  );

  rcc_sram_128x64 u_wlm2 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (member_read_enable[2]),
    .read_address  (member_read_address[2]),
    .read_data     (member_read_data[2]),
    .write_enable  (member_write_enable[2]),
    .write_address (member_write_address),
    .write_data    (member_write_data)
  );

  rcc_sram_128x64 u_wlm3 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (member_read_enable[3]),
    .read_address  (member_read_address[3]),
    .read_data     (member_read_data[3]),
    .write_enable  (member_write_enable[3]),
    .write_address (member_write_address),
    .write_data    (member_write_data)
  );

  // WAIT LIST PREFIX WORDS, BANK 0 HOLDING THE LIST KEYS

  rcc_sram_128x64 u_wlp0 (
    .read_clk      (scanner_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (key_read_enable),
    .read_address  (key_read_address),
    .read_data     (key_read_data),
    .write_enable  (prefix_write_enable[0]),
    .write_address (prefix_write_address[0]),
    .write_data    (prefix_write_data[0])
  );

  rcc_sram_128x64 u_wlp1 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (prefix_read_enable[1]),
    .read_address  (prefix_read_address),
    .read_data     (prefix_read_data[1]),
    .write_enable  (prefix_write_enable[1]),
    .write_address (prefix_write_address[1]),
    .write_data    (prefix_write_data[1])
  );

  rcc_sram_128x64 u_wlp2 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (prefix_read_enable[2]),
    .read_address  (prefix_read_address),
    .read_data     (prefix_read_data[2]),
    .write_enable  (prefix_write_enable[2]),
    .write_address (prefix_write_address[2]),
    .write_data    (prefix_write_data[2])
  );

  rcc_sram_128x64 u_wlp3 (
    .read_clk      (split_clock),
    .write_clk     (wait_list_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (prefix_read_enable[3]),
    .read_address  (prefix_read_address),
    .read_data     (prefix_read_data[3]),
    .write_enable  (prefix_write_enable[3]),
    .write_address (prefix_write_address[3]),
    .write_data    (prefix_write_data[3])
  );

  // RESULT STORE

  rcc_sram_128x64 u_res (
    .read_clk      (split_clock),
    .write_clk     (split_clock),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (result_read_enable),
    .read_address  (result_read_address),
    .read_data     (result_read_data),
    .write_enable  (result_write_enable),
    .write_address (result_write_address),
    .write_data    (result_write_data)
  );
endmodule
