Metal revision against the final revision: FAILED_FRAMES held at 0xFFFF, IDENT 0x7D03
--- a/rtl/register_ring_core.sv
+++ b/rtl/register_ring_core.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // register_ring_core.sv
-// Core-domain counters and crossing handshake halves (final revision)
+// Core-domain counters and crossing handshake halves (metal revision)
 // ===========================================================================
 
 module register_ring_core (
@@ -27,6 +27,7 @@
   logic [4:0]  flip_total;
   logic        clear_now;
   logic        capture;
+  logic        failed_held;
 
   // ------------------------------------------------------------------------
   // CLEAR from the ring
@@ -51,6 +52,11 @@
     end
   end
 
+  // FAILED_FRAMES holds at 0xFFFF until a CLEAR or a core reset. The hold
+  // gates the increment alone: the clear branch loads the pulse of its own
+  // cycle also when the count was held.
+  assign failed_held = &failed_count;
+
   // A pulse in the cycle of a clear is counted after the clear, so no pair is
   // lost from the new count.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -68,7 +74,7 @@
       pair_count      <= pair_count + {15'd0, pair_done};
       drop_count      <= drop_count + {15'd0, pair_dropped};
       corrected_count <= corrected_count + {11'd0, flip_total};
-      failed_count    <= failed_count + {15'd0, frame_failed};
+      failed_count    <= failed_count + {15'd0, frame_failed & ~failed_held};
     end
   end
 
--- a/rtl/register_ring_node.sv
+++ b/rtl/register_ring_node.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // register_ring_node.sv
-// Ring stage, register map and ring-side handshakes (final revision)
+// Ring stage, register map and ring-side handshakes (metal revision)
 // ===========================================================================
 
 module register_ring_node (
@@ -21,7 +21,7 @@
 );
 
   localparam logic [3:0]  NODE_ID                 = 4'h6;
-  localparam logic [15:0] IDENT_VALUE             = 16'h7D02;
+  localparam logic [15:0] IDENT_VALUE             = 16'h7D03;
 
   localparam logic [7:0]  ADDRESS_IDENT           = 8'h00;
   localparam logic [7:0]  ADDRESS_CONTROL         = 8'h01;
