--- a/rtl/rcc.sv
+++ b/rtl/rcc.sv
@@ -162,6 +162,7 @@
   logic                         result_valid;
   logic                         accept_valid;
   logic [6:0]                   accept_id;
+  logic                         result_drop;
   logic                         result_write_enable;
   logic [6:0]                   result_write_address;
   logic [63:0]                  result_write_data;
@@ -295,6 +296,7 @@
     .response_queue_pop  (queue_pop),
     .walk_credit_take    (walk_credit_take),
     .walk_credit_return  (walk_credit_return),
+    .result_drop         (result_drop),
     .egress_credit       (egress_credit),
     .response_credit     (response_credit),
     .initial_credit_tick (initial_credit_tick)
@@ -543,6 +545,7 @@
     .result_valid         (result_valid),
     .accept_valid         (accept_valid),
     .accept_id            (accept_id),
+    .result_drop          (result_drop),
     .result_write_enable  (result_write_enable),
     .result_write_address (result_write_address),
     .result_write_data    (result_write_data),
--- a/rtl/rcc_ingress.sv
+++ b/rtl/rcc_ingress.sv
@@ -43,6 +43,7 @@
   input  logic                         response_queue_pop,
   input  logic                         walk_credit_take,
   input  logic [1:0]                   walk_credit_return,
+  input  logic                         result_drop,
 
   // CREDITS
   output logic [QUEUE_COUNT_WIDTH-1:0] egress_credit,
@@ -73,7 +74,7 @@
   logic [WIDE-1:0] response_credit_next;
   logic        in_ready_next;
 
-  (* keep *) logic status_error;   // STATUS bit 0, reserved for the sticky error flag
+  (* keep *) logic status_error;   // STATUS bit 0, sticky error flag
 
   assign accept = in_valid & in_ready;
   assign config_read_accept = accept & (in_flit[115:112] == OPCODE_CONFIG_READ);
@@ -158,11 +159,15 @@
   end
 
   // STATUS BIT 0
-  // A kept tie cell drives this input of the read multiplexer instead of a constant, so that the B stepping can
-  // move it to the spare flop of the sticky error flag.
-  rcc_tie_low u_status_tie (
-    .low (status_error)
-  );
+  // The sticky error flag stays on the ungated clock, as the spare flop that carries it in the netlist does.
+  // A result dropped in the quarantine sets it too.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_error <= 1'b0;
+    end else if (result_drop) begin
+      status_error <= 1'b1;
+    end
+  end
 
   // Registers 3 to 7 read as zero
   always_comb begin
--- a/rtl/rcc_return.sv
+++ b/rtl/rcc_return.sv
@@ -20,6 +20,8 @@
   output logic        result_valid,     // a result sampled, accepted or not
   output logic        accept_valid,
   output logic [6:0]  accept_id,
+  (* keep *)
+  output logic        result_drop,      // result that finds no list waiting for it
 
   // RESULT STORE WRITE
   output logic        result_write_enable,
@@ -37,10 +39,6 @@
   logic        credit_next;
   logic        result_clock;
 
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) logic result_drop;   // result that finds no list waiting for it
-  /* verilator lint_on UNUSEDSIGNAL */
-
   // RETURN REGISTER
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -68,7 +66,7 @@
   assign accept_valid = result_valid & (return_read_state == LIST_SENT);
   assign accept_id = result_id;
 
-  // The drop has no load in this stepping. It is kept by name so that the B stepping can set the sticky error flag from it.
+  // The drop sets the sticky error flag in STATUS
   assign result_drop = result_valid & (return_read_state != LIST_SENT);
 
   assign result_write_enable = accept_valid;
