diff -ru a/rtl/beam_loop.sv b/rtl/beam_loop.sv
--- a/rtl/beam_loop.sv
+++ b/rtl/beam_loop.sv
@@ -9,6 +9,7 @@
   input  logic        scan_en,
   input  logic        pass_active,
   input  logic        pass_start,
+  input  logic        end_exempt,      // synchronized CTRL[2]
 
   // candidates from the lanes' sum stage
   input  logic [LANES-1:0][22:0] candidate,
@@ -48,6 +49,7 @@
   logic signed [22:0] group_score [LANES];
   logic [8:0]         group_start [LANES];
   logic [LANES-1:0]   group_open;     // the accumulator holds a group
+  logic               exempt_pass;    // end_exempt as taken at pass start
 
   // FILLER REFERENCE
   logic signed [22:0] filler_written;
@@ -140,12 +142,21 @@
     end
   end
 
+  always_ff @(posedge beam_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      exempt_pass <= 1'b0;
+    end else if (pass_start) begin
+      exempt_pass <= end_exempt;
+    end
+  end
+
   // ACCUMULATE
   // The first arc of a group opens it with its candidate or dead, each later
-  // arc replaces the group's token only when strictly greater.
+  // arc replaces the group's token only when strictly greater. With the
+  // exemption taken, an arc into a keyword final state is never pruned.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      survive[lane] = carry_valid[lane] && above_threshold[lane];
+      survive[lane] = carry_valid[lane] && (above_threshold[lane] || (lane != 0 && exempt_pass && carry_final[lane]));
       take[lane] = survive[lane] && (above_group[lane] || !carry_same[lane]);
       keep[lane] = carry_same[lane] && !take[lane];
     end
diff -ru a/rtl/kws_decoder.sv b/rtl/kws_decoder.sv
--- a/rtl/kws_decoder.sv
+++ b/rtl/kws_decoder.sv
@@ -49,6 +49,8 @@
   logic [15:0] image_data;
   logic        lost_write_set;
   logic [6:0]  status_ring;
+  logic        end_exempt_ring;    // CTRL[2] in the ring node
+  logic        end_exempt;
   logic        cfg_valid;
   logic [9:0]  cfg_addr;
   logic [15:0] cfg_data;
@@ -176,7 +178,20 @@
     .image_addr    (image_addr),
     .image_data    (image_data),
     .lost_write_set(lost_write_set),
-    .core_status   (status_ring)
+    .core_status   (status_ring),
+    .end_exempt    (end_exempt_ring)
+  );
+
+  // The exemption bit is a level held in the ring node, so a plain two-flop
+  // synchronizer carries it; the beam loop takes it at pass start.
+  sync_cell #(
+    .WIDTH      (1),
+    .RESET_VALUE(1'b0)
+  ) u_exempt_sync (
+    .clk  (clk),
+    .rst_n(core_rst_n),
+    .d    (end_exempt_ring),
+    .q    (end_exempt)
   );
 
   config_crossing #(
@@ -324,6 +339,7 @@
     .scan_en         (scan_en),
     .pass_active     (pass_active),
     .pass_start      (fetch_start),
+    .end_exempt      (end_exempt),
     .candidate       (candidate),
     .candidate_beam  (candidate_beam),
     .candidate_start (candidate_start),
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -17,7 +17,8 @@
   input  logic [9:0]  image_addr,
   output logic [15:0] image_data,
   input  logic        lost_write_set,
-  input  logic [6:0]  core_status
+  input  logic [6:0]  core_status,
+  output logic        end_exempt
 );
 
   localparam int COUNTS = KW_LANES + 1;
@@ -38,7 +39,7 @@
   logic [15:0] read_value;
 
   // REGISTER FILE
-  logic [1:0]                  control;
+  logic [2:0]                  control;
   logic [15:0]                 beam;
   logic [KW_LANES:0][8:0]      arc_count;
   logic [THRESHOLDS-1:0][15:0] threshold;
@@ -84,7 +85,7 @@
       arc_count <= '0;
       threshold <= '0;
     end else if (write_now) begin
-      if (header_address == ADDR_CTRL) control <= in_data[1:0];
+      if (header_address == ADDR_CTRL) control <= in_data[2:0];
       if (header_address == ADDR_BEAM) beam <= in_data;
       for (int lane = 0; lane < COUNTS; lane++) begin
         if (header_address == ADDR_ARC_COUNT + 10'(lane)) arc_count[lane] <= in_data[8:0];
@@ -109,7 +110,7 @@
   // READS
   always_comb begin
     register_view = '0;
-    register_view[0] = {14'd0, control};
+    register_view[0] = {14'd0, control[1:0]};
     register_view[1] = beam;
     register_view[2] = {9'd0, core_status[6:1], core_status[0] | lost_write};
     for (int lane = 0; lane < COUNTS; lane++) begin
@@ -120,8 +121,14 @@
     end
   end
 
-  assign read_value = header_address[9:VIEW_BITS] == '0 ? register_view[header_address[VIEW_BITS-1:0]] : '0;
-  assign image_data = image_addr[9:VIEW_BITS] == '0 ? register_view[image_addr[VIEW_BITS-1:0]] : '0;
+  // CTRL[2] is ORed in after the base's view, so that the ECO adds one gate
+  // to each read path and leaves the view's multiplexers as they were.
+  assign read_value = (header_address[9:VIEW_BITS] == '0 ? register_view[header_address[VIEW_BITS-1:0]] : '0)
+                    | {13'd0, control[2] && header_address == ADDR_CTRL, 2'd0};
+  assign image_data = (image_addr[9:VIEW_BITS] == '0 ? register_view[image_addr[VIEW_BITS-1:0]] : '0)
+                    | {13'd0, control[2] && image_addr == ADDR_CTRL, 2'd0};
+
+  assign end_exempt = control[2];
 
   // WRITES TO THE CROSSING
   assign write_valid = write_now;
