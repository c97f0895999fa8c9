Final revision against the base revision, written by make drop-patch from rtl/ and rtl/drop/
--- a/rtl/component_siso.sv
+++ b/rtl/component_siso.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // component_siso.sv
-// A-priori sums and the two row SISOs
+// A-priori sums and the two row SISOs (final revision)
 // ===========================================================================
 
 module component_siso #(
@@ -18,7 +18,8 @@
   output logic                out_valid,
   output logic [TAG_BITS-1:0] out_tag,
   output logic [127:0]        out_extrinsic,
-  output logic [95:0]         out_apriori
+  output logic [95:0]         out_apriori,
+  output logic [15:0]         out_channel_sign
 );
 
   // Edges from sampling a row to its result on the outputs. The a-priori
@@ -32,6 +33,7 @@
 
   logic [95:0]         apriori_sum;
   logic [95:0]         apriori;
+  logic [15:0]         channel_sign;
   logic [TAG_BITS-1:0] tag;
   logic                hamming_valid;
   logic                parity_valid;
@@ -52,8 +54,14 @@
     .gated_clk (apriori_clk)
   );
 
+  // The channel's hard decisions travel with the row for the corrected-bit
+  // count of the last pass. Only the parity path carries them on, because
+  // that pass is a z pass.
   always_ff @(posedge apriori_clk) begin
     apriori <= apriori_sum;
+    for (int i = 0; i < 16; i++) begin
+      channel_sign[i] <= in_channel[4*i+3];
+    end
     tag <= in_tag;
   end
 
@@ -79,6 +87,7 @@
   logic [TAG_BITS-1:0] parity_tag;
   logic [127:0]        parity_extrinsic;
   logic [95:0]         parity_apriori;
+  logic [15:0]         parity_channel_sign;
 
   hamming_siso #(
     .TAG_BITS (TAG_BITS)
@@ -98,16 +107,18 @@
   parity_siso #(
     .TAG_BITS (TAG_BITS)
   ) u_parity_siso (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .test_mode     (test_mode),
-    .in_valid      (parity_valid),
-    .in_tag        (tag),
-    .in_apriori    (apriori),
-    .out_valid     (parity_done),
-    .out_tag       (parity_tag),
-    .out_extrinsic (parity_extrinsic),
-    .out_apriori   (parity_apriori)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .test_mode        (test_mode),
+    .in_valid         (parity_valid),
+    .in_tag           (tag),
+    .in_apriori       (apriori),
+    .in_channel_sign  (channel_sign),
+    .out_valid        (parity_done),
+    .out_tag          (parity_tag),
+    .out_extrinsic    (parity_extrinsic),
+    .out_apriori      (parity_apriori),
+    .out_channel_sign (parity_channel_sign)
   );
 
   // -------------------------------------------------------------------------
@@ -127,6 +138,7 @@
     out_tag <= hamming_done ? hamming_tag : parity_tag;
     out_extrinsic <= hamming_done ? hamming_extrinsic : parity_extrinsic;
     out_apriori <= hamming_done ? hamming_apriori : parity_apriori;
+    out_channel_sign <= parity_channel_sign;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/extrinsic_update.sv
+++ b/rtl/extrinsic_update.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // extrinsic_update.sv
-// Extrinsic scaling, write-back format and decision output
+// Extrinsic scaling, write-back format and decision output (final revision)
 // ============================================================================
 
 module extrinsic_update
@@ -8,11 +8,13 @@
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_mode,
 
   input  logic                siso_valid,
   input  logic [TAG_BITS-1:0] siso_tag,
   input  logic [127:0]        siso_extrinsic,
   input  logic [95:0]         siso_apriori,
+  input  logic [15:0]         siso_channel_sign,
 
   output logic                update_valid,
   output logic [1:0]          update_axis,
@@ -22,7 +24,9 @@
 
   output logic                hd_out_valid,
   output logic [31:0]         hd_out_data,
-  output logic                pair_done
+  output logic                pair_done,
+  output logic [15:0]         corrected_flips,
+  output logic                frame_failed
 );
 
   row_tag_t tag;
@@ -104,19 +108,83 @@
   end
 
   // ------------------------------------------------------------------------
+  // Frame check, last pass
+  // ------------------------------------------------------------------------
+
+  // Beats come in (y, x, frame) order, so the running x syndromes of both
+  // frames sit in a shift of two entries and the running y parities in a
+  // shift of 32. The head of each shift belongs to the beat in hand. Row 0 of
+  // a frame restarts every sum, so the shifts need no reset and realign by
+  // themselves after a core reset.
+  logic             check_beat;
+  logic [3:0]       beat_x;
+  logic [3:0]       beat_y;
+  logic [15:0][4:0] x_syndrome;
+  logic [15:0]      y_parity;
+  logic             x_fail;
+  logic             y_fail;
+  logic             failed;
+  logic             uncorrected;
+  logic             check_clk;
+  logic [15:0][4:0] x_syndrome_q [2];
+  logic [15:0]      y_parity_q   [32];
+  logic [1:0]       failed_q;
+
+  assign check_beat = siso_valid && tag.last;
+  assign beat_y     = tag.row[7:4];
+  assign beat_x     = tag.row[3:0];
+
+  always_comb begin
+    for (int z = 0; z < 16; z++) begin
+      x_syndrome[z] = (beat_x == 4'd0) ? 5'd0 : x_syndrome_q[0][z];
+      if (decision[z]) begin
+        x_syndrome[z] = x_syndrome[z] ^ {1'b1, beat_x};
+      end
+    end
+    y_parity    = (beat_y == 4'd0) ? 16'd0 : y_parity_q[0];
+    y_parity    = y_parity ^ decision;
+    x_fail      = beat_x == 4'd15 && (|x_syndrome);
+    y_fail      = beat_y == 4'd15 && (|y_parity);
+    failed      = (tag.row == 8'h00) ? 1'b0 : failed_q[0];
+    failed      = failed | x_fail | y_fail;
+    uncorrected = tag.row == 8'hff && failed;
+  end
+
+  clock_gate u_check_gate (
+    .clk       (clk),
+    .enable    (check_beat),
+    .test_mode (test_mode),
+    .gated_clk (check_clk)
+  );
+
+  always_ff @(posedge check_clk) begin
+    x_syndrome_q[0] <= x_syndrome_q[1];
+    x_syndrome_q[1] <= x_syndrome;
+    for (int entry = 0; entry < 31; entry++) begin
+      y_parity_q[entry] <= y_parity_q[entry + 1];
+    end
+    y_parity_q[31] <= y_parity;
+    failed_q <= {failed, failed_q[1]};
+  end
+
+  // ------------------------------------------------------------------------
   // Decision beats, last pass
   // ------------------------------------------------------------------------
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      hd_out_valid <= 1'b0;
-      hd_out_data  <= '0;
-      pair_done    <= 1'b0;
+      hd_out_valid    <= 1'b0;
+      hd_out_data     <= '0;
+      pair_done       <= 1'b0;
+      corrected_flips <= '0;
+      frame_failed    <= 1'b0;
     end else begin
-      hd_out_valid <= siso_valid && tag.last;
-      pair_done    <= siso_valid && tag.last && tag.frame && tag.row == 8'hff;
-      if (siso_valid && tag.last) begin
-        hd_out_data <= {6'd0, 1'b0, tag.row, tag.frame, decision};
+      hd_out_valid    <= check_beat;
+      pair_done       <= check_beat && tag.frame && tag.row == 8'hff;
+      corrected_flips <= check_beat ? decision ^ siso_channel_sign : 16'd0;
+      frame_failed    <= check_beat && uncorrected;
+      if (check_beat) begin
+        hd_out_data <= {6'd0, uncorrected, tag.row, tag.frame, decision};
       end
     end
   end
--- a/rtl/parity_siso.sv
+++ b/rtl/parity_siso.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // parity_siso.sv
-// Min-sum SISO of one single-parity-check row
+// Min-sum SISO of one single-parity-check row (final revision)
 // ===========================================================================
 
 module parity_siso #(
@@ -12,10 +12,12 @@
   input  logic                in_valid,
   input  logic [TAG_BITS-1:0] in_tag,
   input  logic [95:0]         in_apriori,
+  input  logic [15:0]         in_channel_sign,
   output logic                out_valid,
   output logic [TAG_BITS-1:0] out_tag,
   output logic [127:0]        out_extrinsic,
-  output logic [95:0]         out_apriori
+  output logic [95:0]         out_apriori,
+  output logic [15:0]         out_channel_sign
 );
 
   localparam int STAGES = 2;
@@ -78,6 +80,7 @@
   smallest_t           quad      [4];
   smallest_t           quad_1    [4];
   logic [95:0]         apriori_1;
+  logic [15:0]         channel_sign_1;
   logic [TAG_BITS-1:0] tag_1;
 
   always_comb begin
@@ -95,6 +98,7 @@
   always_ff @(posedge path_clk) begin
     quad_1 <= quad;
     apriori_1 <= in_apriori;
+    channel_sign_1 <= in_channel_sign;
     tag_1 <= in_tag;
   end
 
@@ -107,6 +111,7 @@
   smallest_t           row_2;
   logic                row_parity_2;
   logic [95:0]         apriori_2;
+  logic [15:0]         channel_sign_2;
   logic [TAG_BITS-1:0] tag_2;
 
   always_comb begin
@@ -122,6 +127,7 @@
     row_2 <= merge(half[0], half[1], 3);
     row_parity_2 <= ^hard_1;
     apriori_2 <= apriori_1;
+    channel_sign_2 <= channel_sign_1;
     tag_2 <= tag_1;
   end
 
@@ -143,5 +149,6 @@
   assign out_valid = valid[STAGES];
   assign out_tag = tag_2;
   assign out_apriori = apriori_2;
+  assign out_channel_sign = channel_sign_2;
 
 endmodule
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // register_ring.sv
-// Register ring node with its clock crossings
+// Register ring node with its clock crossings (final revision)
 // ===========================================================================
 
 module register_ring (
@@ -16,12 +16,14 @@
   output logic [31:0] ring_out_data,
 
   input  logic        pair_done,
-  input  logic        pair_dropped
+  input  logic        pair_dropped,
+  input  logic [15:0] corrected_flips,
+  input  logic        frame_failed
 );
 
   logic        snapshot_request;
   logic        snapshot_request_sync;
-  logic [31:0] snapshot_held;
+  logic [63:0] snapshot_held;
   logic        snapshot_ack;
   logic        snapshot_ack_sync;
   logic        clear_request;
@@ -37,6 +39,8 @@
     .rst_n              (rst_n),
     .pair_done          (pair_done),
     .pair_dropped       (pair_dropped),
+    .corrected_flips    (corrected_flips),
+    .frame_failed       (frame_failed),
     .snapshot_request   (snapshot_request),
     .snapshot_held      (snapshot_held),
     .snapshot_ack_sync  (snapshot_ack_sync),
--- a/rtl/register_ring_core.sv
+++ b/rtl/register_ring_core.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // register_ring_core.sv
-// Core-domain counters and crossing handshake halves
+// Core-domain counters and crossing handshake halves (final revision)
 // ===========================================================================
 
 module register_ring_core (
@@ -9,9 +9,11 @@
 
   input  logic        pair_done,
   input  logic        pair_dropped,
+  input  logic [15:0] corrected_flips,
+  input  logic        frame_failed,
 
   output logic        snapshot_request,
-  output logic [31:0] snapshot_held,
+  output logic [63:0] snapshot_held,
   input  logic        snapshot_ack_sync,
 
   input  logic        clear_request_sync,
@@ -20,6 +22,9 @@
 
   logic [15:0] pair_count;
   logic [15:0] drop_count;
+  logic [15:0] corrected_count;
+  logic [15:0] failed_count;
+  logic [4:0]  flip_total;
   logic        clear_now;
   logic        capture;
 
@@ -39,18 +44,31 @@
   // ------------------------------------------------------------------------
   // Counters
   // ------------------------------------------------------------------------
+  always_comb begin
+    flip_total = 5'd0;
+    for (int z = 0; z < 16; z++) begin
+      flip_total = flip_total + 5'(corrected_flips[z]);
+    end
+  end
+
   // A pulse in the cycle of a clear is counted after the clear, so no pair is
   // lost from the new count.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pair_count <= 16'd0;
-      drop_count <= 16'd0;
+      pair_count      <= 16'd0;
+      drop_count      <= 16'd0;
+      corrected_count <= 16'd0;
+      failed_count    <= 16'd0;
     end else if (clear_now) begin
-      pair_count <= {15'd0, pair_done};
-      drop_count <= {15'd0, pair_dropped};
+      pair_count      <= {15'd0, pair_done};
+      drop_count      <= {15'd0, pair_dropped};
+      corrected_count <= {11'd0, flip_total};
+      failed_count    <= {15'd0, frame_failed};
     end else begin
-      pair_count <= pair_count + {15'd0, pair_done};
-      drop_count <= drop_count + {15'd0, pair_dropped};
+      pair_count      <= pair_count + {15'd0, pair_done};
+      drop_count      <= drop_count + {15'd0, pair_dropped};
+      corrected_count <= corrected_count + {11'd0, flip_total};
+      failed_count    <= failed_count + {15'd0, frame_failed};
     end
   end
 
@@ -73,7 +91,7 @@
   // ring side may be loading it. The reset term only stops a capture in reset.
   always_ff @(posedge clk) begin
     if (capture && rst_n) begin
-      snapshot_held <= {drop_count, pair_count};
+      snapshot_held <= {failed_count, corrected_count, drop_count, pair_count};
     end
   end
 
--- a/rtl/register_ring_node.sv
+++ b/rtl/register_ring_node.sv
@@ -1,6 +1,6 @@
 // ===========================================================================
 // register_ring_node.sv
-// Ring stage, register map and ring-side handshakes
+// Ring stage, register map and ring-side handshakes (final revision)
 // ===========================================================================
 
 module register_ring_node (
@@ -13,21 +13,23 @@
   output logic [31:0] ring_out_data,
 
   input  logic        snapshot_request_sync,
-  input  logic [31:0] snapshot_held,
+  input  logic [63:0] snapshot_held,
   output logic        snapshot_ack,
 
   output logic        clear_request,
   input  logic        clear_ack_sync
 );
 
-  localparam logic [3:0]  NODE_ID             = 4'h6;
-  localparam logic [15:0] IDENT_VALUE         = 16'h7D01;
+  localparam logic [3:0]  NODE_ID                 = 4'h6;
+  localparam logic [15:0] IDENT_VALUE             = 16'h7D02;
 
-  localparam logic [7:0]  ADDRESS_IDENT       = 8'h00;
-  localparam logic [7:0]  ADDRESS_CONTROL     = 8'h01;
-  localparam logic [7:0]  ADDRESS_PAIR_COUNT  = 8'h02;
-  localparam logic [7:0]  ADDRESS_DROP_COUNT  = 8'h03;
-  localparam logic [7:0]  ADDRESS_SCRATCH     = 8'h04;
+  localparam logic [7:0]  ADDRESS_IDENT           = 8'h00;
+  localparam logic [7:0]  ADDRESS_CONTROL         = 8'h01;
+  localparam logic [7:0]  ADDRESS_PAIR_COUNT      = 8'h02;
+  localparam logic [7:0]  ADDRESS_DROP_COUNT      = 8'h03;
+  localparam logic [7:0]  ADDRESS_SCRATCH         = 8'h04;
+  localparam logic [7:0]  ADDRESS_CORRECTED_BITS  = 8'h10;
+  localparam logic [7:0]  ADDRESS_FAILED_FRAMES   = 8'h11;
 
   // ------------------------------------------------------------------------
   // Packet decode
@@ -103,6 +105,8 @@
   // ------------------------------------------------------------------------
   logic [15:0] pair_count_copy;
   logic [15:0] drop_count_copy;
+  logic [15:0] corrected_bits_copy;
+  logic [15:0] failed_frames_copy;
   logic        snapshot_load;
 
   assign snapshot_load = snapshot_request_sync & ~snapshot_ack;
@@ -117,11 +121,15 @@
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      pair_count_copy <= 16'h0000;
-      drop_count_copy <= 16'h0000;
+      pair_count_copy     <= 16'h0000;
+      drop_count_copy     <= 16'h0000;
+      corrected_bits_copy <= 16'h0000;
+      failed_frames_copy  <= 16'h0000;
     end else if (snapshot_load) begin
-      pair_count_copy <= snapshot_held[15:0];
-      drop_count_copy <= snapshot_held[31:16];
+      pair_count_copy     <= snapshot_held[15:0];
+      drop_count_copy     <= snapshot_held[31:16];
+      corrected_bits_copy <= snapshot_held[47:32];
+      failed_frames_copy  <= snapshot_held[63:48];
     end
   end
 
@@ -132,12 +140,14 @@
 
   always_comb begin
     case (packet_address)
-      ADDRESS_IDENT:      response_data = IDENT_VALUE;
-      ADDRESS_CONTROL:    response_data = {15'd0, clear_write | clear_state};
-      ADDRESS_PAIR_COUNT: response_data = pair_count_copy;
-      ADDRESS_DROP_COUNT: response_data = drop_count_copy;
-      ADDRESS_SCRATCH:    response_data = write_scratch ? packet_data : scratch;
-      default:            response_data = 16'h0000;
+      ADDRESS_IDENT:          response_data = IDENT_VALUE;
+      ADDRESS_CONTROL:        response_data = {15'd0, clear_write | clear_state};
+      ADDRESS_PAIR_COUNT:     response_data = pair_count_copy;
+      ADDRESS_DROP_COUNT:     response_data = drop_count_copy;
+      ADDRESS_SCRATCH:        response_data = write_scratch ? packet_data : scratch;
+      ADDRESS_CORRECTED_BITS: response_data = corrected_bits_copy;
+      ADDRESS_FAILED_FRAMES:  response_data = failed_frames_copy;
+      default:                response_data = 16'h0000;
     endcase
   end
 
--- a/rtl/sundress_tpd.sv
+++ b/rtl/sundress_tpd.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // sundress_tpd.sv
-// Product-code decoder top level
+// Product-code decoder top level (final revision)
 // ============================================================================
 
 module sundress_tpd
@@ -191,32 +191,38 @@
   logic [TAG_BITS-1:0] siso_out_tag;
   logic [127:0]        siso_out_extrinsic;
   logic [95:0]         siso_out_apriori;
+  logic [15:0]         siso_out_channel_sign;
+  logic [15:0]         corrected_flips;
+  logic                frame_failed;
 
   component_siso #(
     .TAG_BITS (TAG_BITS)
   ) u_component_siso (
-    .clk             (clk),
-    .rst_n           (core_rst_n),
-    .test_mode       (test_mode),
-    .in_valid        (siso_in_valid),
-    .in_hamming      (siso_in_hamming),
-    .in_tag          (siso_in_tag),
-    .in_channel      (siso_in_channel),
-    .in_extrinsic_a  (siso_in_extrinsic_a),
-    .in_extrinsic_b  (siso_in_extrinsic_b),
-    .out_valid       (siso_out_valid),
-    .out_tag         (siso_out_tag),
-    .out_extrinsic   (siso_out_extrinsic),
-    .out_apriori     (siso_out_apriori)
+    .clk              (clk),
+    .rst_n            (core_rst_n),
+    .test_mode        (test_mode),
+    .in_valid         (siso_in_valid),
+    .in_hamming       (siso_in_hamming),
+    .in_tag           (siso_in_tag),
+    .in_channel       (siso_in_channel),
+    .in_extrinsic_a   (siso_in_extrinsic_a),
+    .in_extrinsic_b   (siso_in_extrinsic_b),
+    .out_valid        (siso_out_valid),
+    .out_tag          (siso_out_tag),
+    .out_extrinsic    (siso_out_extrinsic),
+    .out_apriori      (siso_out_apriori),
+    .out_channel_sign (siso_out_channel_sign)
   );
 
   extrinsic_update u_extrinsic_update (
     .clk                  (clk),
     .rst_n                (core_rst_n),
+    .test_mode            (test_mode),
     .siso_valid           (siso_out_valid),
     .siso_tag             (siso_out_tag),
     .siso_extrinsic       (siso_out_extrinsic),
     .siso_apriori         (siso_out_apriori),
+    .siso_channel_sign    (siso_out_channel_sign),
     .update_valid         (update_valid),
     .update_axis          (update_axis),
     .update_row           (update_row),
@@ -224,7 +230,9 @@
     .update_position_data (update_position_data),
     .hd_out_valid         (hd_out_valid),
     .hd_out_data          (hd_out_data),
-    .pair_done            (pair_done)
+    .pair_done            (pair_done),
+    .corrected_flips      (corrected_flips),
+    .frame_failed         (frame_failed)
   );
 
   // ------------------------------------------------------------------------
@@ -232,17 +240,19 @@
   // ------------------------------------------------------------------------
 
   register_ring u_register_ring (
-    .clk            (clk),
-    .rst_n          (core_rst_n),
-    .ring_clk       (ring_clk),
-    .ring_rst_n     (ring_core_rst_n),
-    .test_mode      (test_mode),
-    .ring_in_valid  (ring_in_valid),
-    .ring_in_data   (ring_in_data),
-    .ring_out_valid (ring_out_valid),
-    .ring_out_data  (ring_out_data),
-    .pair_done      (pair_done),
-    .pair_dropped   (pair_dropped)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .ring_clk        (ring_clk),
+    .ring_rst_n      (ring_core_rst_n),
+    .test_mode       (test_mode),
+    .ring_in_valid   (ring_in_valid),
+    .ring_in_data    (ring_in_data),
+    .ring_out_valid  (ring_out_valid),
+    .ring_out_data   (ring_out_data),
+    .pair_done       (pair_done),
+    .pair_dropped    (pair_dropped),
+    .corrected_flips (corrected_flips),
+    .frame_failed    (frame_failed)
   );
 
 endmodule
