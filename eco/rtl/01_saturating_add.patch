--- a/rtl/rcc_ingress.sv
+++ b/rtl/rcc_ingress.sv
@@ -111,7 +111,7 @@
   end
 
   // DECODE
-  // The low opcode bit is a don't-care, so the saturating add of the next stepping is combined today
+  // The low opcode bit is a don't-care here. The lookup sends a saturating add single at L1.
   assign l0_is_add = l0_opcode[3:1] == OPCODE_ADD[3:1];
   assign l0_combinable = l0_valid & l0_is_add & (l0_address[2:0] == 3'd0) & class_enable[l0_destination[11:8]];
   assign l0_config_write = l0_valid & (l0_opcode == OPCODE_CONFIG_WRITE);
--- a/rtl/rcc_lookup.sv
+++ b/rtl/rcc_lookup.sv
@@ -148,6 +148,7 @@
   logic        l2_valid_clock;
   logic        l3_clock;
 
+  logic        l1_combinable_buffered;
   (* keep *) logic l1_combine_enable;   // hit and allocate condition of a combinable request
 
   // WINDOW TIMER
@@ -242,14 +243,16 @@
   end
 
   // COMBINE ENABLE
-  // The B stepping cuts this net to gate it with the inverted low opcode bit. A kept buffer drives it so that
-  // synthesis cannot feed the way compare or the allocation from l1_combinable directly. The single decision reads
-  // l1_combinable and stays ungated, so a request that loses its combine enable is sent single.
+  // A saturating add (4'h3) never combines. Its combine enable is gated with the low opcode bit behind the kept
+  // buffer, where the metal ECO cuts the net. The single decision reads l1_combinable, so the request is sent single
+  // with its opcode unchanged.
   rcc_keep_buffer u_combine_enable_buffer (
     .in  (l1_combinable),
-    .out (l1_combine_enable)
+    .out (l1_combinable_buffered)
   );
 
+  assign l1_combine_enable = l1_combinable_buffered & ~l1_opcode[0];
+
   // WAY COMPARE
   // The tag words of the two allocations ahead are not yet readable, so they replace the memory word of their way
   for (genvar way = 0; way < 4; way++) begin : g_way
