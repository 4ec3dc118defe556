diff -ru a/rtl/aec_handshake.sv b/rtl/aec_handshake.sv
--- a/rtl/aec_handshake.sv
+++ b/rtl/aec_handshake.sv
@@ -27,7 +27,8 @@
     .q   (acknowledge_seen)
   );
 
-  assign src_ready = (acknowledge_seen == request);
+  // The source takes no word while its reset, or its partner's, holds it
+  assign src_ready = src_rst_n && (acknowledge_seen == request);
 
   always_ff @(posedge src_clk) begin
     if (!src_rst_n)
diff -ru a/rtl/aec_top.sv b/rtl/aec_top.sv
--- a/rtl/aec_top.sv
+++ b/rtl/aec_top.sv
@@ -48,6 +48,10 @@
   logic       port_reset_n;            // stream readies only
   logic       cfg_reset_n;
   logic [3:0] column_reset_n;          // spine columns and their slices
+  logic       cfg_reset_seen_n;        // cfg domain's reset in core_clk
+  logic       core_reset_seen_n;       // core domain's reset in cfg_clk
+  logic       handshake_src_reset_n;
+  logic       handshake_dst_reset_n;
 
   // REGISTERS
   logic [50:0] config_source;
@@ -194,6 +198,30 @@
     .rst_out_n (cfg_reset_n)
   );
 
+  // Each side of the register crossings is held in reset while either
+  // domain is, so the core never takes a request from a cfg side that has not
+  // yet seen a cfg_clk edge, nor the cfg side an acknowledge from a core that
+  // has not seen a core_clk edge. Both resets assert asynchronously from
+  // power-up, so the copies are known before either domain leaves its own
+  // reset. They assert synchronously, to avoid a destination word taken half
+  // when the other domain's reset falls on its edge.
+  aec_sync u_cfg_reset_sync (
+    .clk (core_clk),
+    .d   (cfg_reset_n),
+    .q   (cfg_reset_seen_n)
+  );
+
+  aec_sync u_core_reset_sync (
+    .clk (cfg_clk),
+    .d   (core_reset_n),
+    .q   (core_reset_seen_n)
+  );
+
+  // In test_mode each side takes only its own reset, so shift and capture do
+  // not depend on the copies, which stay out of the scan chains
+  assign handshake_src_reset_n = cfg_reset_n && (test_mode || core_reset_seen_n);
+  assign handshake_dst_reset_n = core_reset_n && (test_mode || cfg_reset_seen_n);
+
   // REGISTER FILE AND CROSSINGS
   aec_regfile u_regfile (
     .clk         (cfg_clk),
@@ -215,24 +243,24 @@
   // A core reset alone then always gets a fresh copy.
   aec_handshake #(.WIDTH(51)) u_config_handshake (
     .src_clk   (cfg_clk),
-    .src_rst_n (cfg_reset_n),
+    .src_rst_n (handshake_src_reset_n),
     .src_valid (1'b1),
     .src_data  (config_source),
     .src_ready (config_source_ready),
     .dst_clk   (core_clk),
-    .dst_rst_n (core_reset_n),
+    .dst_rst_n (handshake_dst_reset_n),
     .dst_valid (config_valid),
     .dst_data  (config_core)
   );
 
   aec_handshake #(.WIDTH(7)) u_clear_handshake (
     .src_clk   (cfg_clk),
-    .src_rst_n (cfg_reset_n),
+    .src_rst_n (handshake_src_reset_n),
     .src_valid (clear_source_valid),
     .src_data  (clear_source_bits),
     .src_ready (clear_source_ready),
     .dst_clk   (core_clk),
-    .dst_rst_n (core_reset_n),
+    .dst_rst_n (handshake_dst_reset_n),
     .dst_valid (clear_valid),
     .dst_data  (clear_bits)
   );
