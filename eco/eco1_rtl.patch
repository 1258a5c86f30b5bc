diff -ruN a/rtl/txeq.sv b/rtl/txeq.sv
--- a/rtl/txeq.sv	2026-12-25 19:30:36.363329473 +0000
+++ b/rtl/txeq.sv	2026-12-25 19:30:36.369162737 +0000
@@ -156,6 +156,28 @@
     .rst_out_n (txfb_tx_rst_n)
   );
 
+  // hresetn alone in tx, for the coding that a tx reset keeps. Two more flops turn its
+  // asynchronous assertion into one clear at one tx_clk edge for all six settings.
+  logic h_tx_rst_n;
+  logic h_tx_clear;
+
+  txeq_reset_sync #(
+    .STAGES (3)
+  ) u_h_tx_rst_sync (
+    .clk       (tx_gclk),
+    .rst_in_n  (hresetn),
+    .rst_out_n (h_tx_rst_n)
+  );
+
+  txeq_cdc_sync #(
+    .STAGES (2)
+  ) u_h_tx_clear_sync (
+    .clk   (tx_gclk),
+    .rst_n (1'b1),
+    .d     (!h_tx_rst_n),
+    .q     (h_tx_clear)
+  );
+
   txeq_reset_sync #(
     .STAGES (2)
   ) u_txfb_fb_rst_sync (
@@ -216,10 +238,10 @@
   logic         trig_fb_done;
   logic         trig_fb_valid;
   logic         config_send;
-  logic [27:0]  config_data;
+  logic [29:0]  config_data;
   logic         config_done;
   logic         config_valid;
-  logic [27:0]  config_tx_data;
+  logic [29:0]  config_tx_data;
   logic         ref_done_req;
   logic [127:0] ref_done_data;
   logic         ref_done_ready;
@@ -291,7 +313,7 @@
   );
 
   txeq_cdc_handshake #(
-    .WIDTH            (28),
+    .WIDTH            (30),
     .DST_STAGES       (3),
     .SRC_STAGES       (2),
     .DST_OUTPUT_FLOPS (1'b1)
@@ -585,6 +607,8 @@
   logic [1:0]   mode_b;
   logic [11:0]  dc_a;
   logic [11:0]  dc_b;
+  logic         code_a;
+  logic         code_b;
 
   txeq_input u_input (
     .clk         (tx_gclk),
@@ -627,14 +651,17 @@
 
   // the register block keeps its settings across a tx reset and sends them again after the release
   txeq_tx_config u_tx_config (
-    .clk    (tx_gclk),
-    .rst_n  (htx_tx_seen_n),
-    .valid  (config_valid),
-    .data   (config_tx_data),
-    .mode_a (mode_a),
-    .mode_b (mode_b),
-    .dc_a   (dc_a),
-    .dc_b   (dc_b)
+    .clk     (tx_gclk),
+    .rst_n   (tx_rst_sync_n),
+    .h_clear (h_tx_clear),
+    .valid   (config_valid),
+    .data    (config_tx_data),
+    .mode_a  (mode_a),
+    .mode_b  (mode_b),
+    .dc_a    (dc_a),
+    .dc_b    (dc_b),
+    .code_a  (code_a),
+    .code_b  (code_b)
   );
 
   txeq_formatter u_fmt_a (
@@ -643,6 +670,7 @@
     .acc      (acc_a),
     .mode     (mode_a),
     .dc       (dc_a),
+    .code     (code_a),
     .dac_data (dac_a_data),
     .dac_mode (dac_a_mode)
   );
@@ -653,6 +681,7 @@
     .acc      (acc_b),
     .mode     (mode_b),
     .dc       (dc_b),
+    .code     (code_b),
     .dac_data (dac_b_data),
     .dac_mode (dac_b_mode)
   );
diff -ruN a/rtl/txeq_formatter.sv b/rtl/txeq_formatter.sv
--- a/rtl/txeq_formatter.sv	2026-12-25 19:30:36.364233676 +0000
+++ b/rtl/txeq_formatter.sv	2026-12-25 19:30:36.369236074 +0000
@@ -4,12 +4,14 @@
   input  logic [119:0] acc,
   input  logic [1:0]   mode,
   input  logic [11:0]  dc,
+  input  logic         code,
   output logic [47:0]  dac_data,
   output logic [1:0]   dac_mode
 );
 
   logic [47:0] level_q;
   logic [1:0]  mode_q;
+  logic        code_q;
 
   // round, offset and saturate at edge 7
   always_ff @(posedge clk) begin
@@ -20,6 +22,11 @@
     end
   end
 
+  // no reset: the coding is kept through a tx reset and drives the resting level
+  always_ff @(posedge clk) begin
+    code_q <= code;
+  end
+
   for (genvar l = 0; l < 4; l++) begin : lane
     logic [16:0] sum;
     logic [11:0] level;
@@ -39,7 +46,7 @@
       end
     end
 
-    // inversion and output register at edge 8
+    // inversion, coding and output register at edge 8
     assign level = level_q[12*l +: 12];
     assign negated = (level == 12'h800) ? 12'h7ff : ~level + 12'd1;
 
@@ -52,11 +59,11 @@
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        dac_data[12*l +: 12] <= 12'd0;
+        dac_data[12*l +: 12] <= {code_q, 11'd0};
       end else if (invert) begin
-        dac_data[12*l +: 12] <= negated;
+        dac_data[12*l +: 12] <= negated ^ {code_q, 11'd0};
       end else begin
-        dac_data[12*l +: 12] <= level;
+        dac_data[12*l +: 12] <= level ^ {code_q, 11'd0};
       end
     end
   end
diff -ruN a/rtl/txeq_regs.sv b/rtl/txeq_regs.sv
--- a/rtl/txeq_regs.sv	2026-12-25 19:30:36.364882621 +0000
+++ b/rtl/txeq_regs.sv	2026-12-25 19:30:36.368475059 +0000
@@ -20,7 +20,7 @@
   output logic         trig_fb_send,
   input  logic         trig_fb_done,
   output logic         config_send,
-  output logic [27:0]  config_data,
+  output logic [29:0]  config_data,
   input  logic         config_done,
   input  logic         cap_done_valid,
   input  logic [9:0]   cap_done_data,
@@ -124,6 +124,8 @@
   // registers
   logic [1:0]  mode_a;
   logic [1:0]  mode_b;
+  logic        code_a;
+  logic        code_b;
   logic [11:0] dc_a;
   logic [11:0] dc_b;
   logic [11:0] lag;
@@ -359,11 +361,15 @@
     if (!hresetn) begin
       mode_a <= 2'd0;
       mode_b <= 2'd0;
+      code_a <= 1'b0;
+      code_b <= 1'b0;
       dc_a   <= 12'd0;
       dc_b   <= 12'd0;
     end else if (done && write_ctrl) begin
       mode_a <= hwdata[1:0];
       mode_b <= hwdata[3:2];
+      code_a <= hwdata[4];
+      code_b <= hwdata[5];
     end else if (done && write_dc) begin
       dc_a <= hwdata[11:0];
       dc_b <= hwdata[27:16];
@@ -371,7 +377,7 @@
   end
 
   assign config_send = config_pending && tx_up && !config_wait;
-  assign config_data = {dc_b, dc_a, mode_b, mode_a};
+  assign config_data = {code_b, code_a, dc_b, dc_a, mode_b, mode_a};
   assign config_busy = config_pending || config_wait;
 
   always_ff @(posedge hclk) begin
@@ -579,7 +585,7 @@
         read_value = ID_VALUE;
       end
       REG_CTRL: begin
-        read_value = {28'd0, mode_b, mode_a};
+        read_value = {26'd0, code_b, code_a, mode_b, mode_a};
       end
       REG_DC_OFFSET: begin
         read_value = {4'd0, dc_b, 4'd0, dc_a};
diff -ruN a/rtl/txeq_tx_config.sv b/rtl/txeq_tx_config.sv
--- a/rtl/txeq_tx_config.sv	2026-12-25 19:30:36.365071545 +0000
+++ b/rtl/txeq_tx_config.sv	2026-12-25 19:30:36.369287360 +0000
@@ -1,16 +1,20 @@
 module txeq_tx_config (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        h_clear,
   input  logic        valid,
-  input  logic [27:0] data,
+  input  logic [29:0] data,
   output logic [1:0]  mode_a,
   output logic [1:0]  mode_b,
   output logic [11:0] dc_a,
-  output logic [11:0] dc_b
+  output logic [11:0] dc_b,
+  output logic        code_a,
+  output logic        code_b
 );
 
+  // a tx reset clears the modes and offsets, and hresetn all six settings at one edge
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || h_clear) begin
       mode_a <= 2'd0;
       mode_b <= 2'd0;
       dc_a <= 12'd0;
@@ -23,4 +27,15 @@
     end
   end
 
+  // the coding survives a tx reset, so the DAC pins can rest at its mid-scale
+  always_ff @(posedge clk) begin
+    if (h_clear) begin
+      code_a <= 1'b0;
+      code_b <= 1'b0;
+    end else if (valid) begin
+      code_a <= data[28];
+      code_b <= data[29];
+    end
+  end
+
 endmodule
