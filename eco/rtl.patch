diff -ruN a/rtl/csr_bank.sv b/rtl/csr_bank.sv
--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -27,6 +27,7 @@
   input  logic [1:0]      swap_pending,
   input  logic [1:0]      bank_active,
   input  logic [1:0]      loaded,
+  input  logic [1:0]      clip,
 
   // table write port, common to both bands
   output logic [1:0]      table_we,
@@ -66,6 +67,7 @@
   logic        error_now;
   logic        reset_seen;
   logic        write_error;
+  logic [1:0]  saturated;
   logic [31:0] read_value;
   logic [1:0][KERNELS-1:0] kernel_enable;
 
@@ -219,6 +221,28 @@
     end
   end
 
+  // Flag output saturation per band
+  // A clip in the cycle of a clearing write keeps the flag, so that no event
+  // is lost.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= '0;
+    end else begin
+      for (int band = 0; band < 2; band++) begin
+        if (clip[band]) begin
+          saturated[band] <= 1'b1;
+        end else if (write_now && address == ADDR_STATUS && access_wdata[band+2]) begin
+          saturated[band] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // Check that no clip is lost, a clearing write included
+  for (genvar band = 0; band < 2; band++) begin : g_saturation_check
+    assert property (@(posedge clk) disable iff (!rst_n) clip[band] |=> saturated[band]);
+  end
+
   // Select the read data
   always_comb begin
     read_value = '0;
@@ -228,6 +252,7 @@
     if (address == ADDR_STATUS) begin
       read_value[0] = reset_seen;
       read_value[1] = write_error;
+      read_value[3:2] = saturated;
       read_value[5:4] = loaded;
       read_value[9:8] = bank_active;
       read_value[13:12] = swap_pending;
diff -ruN a/rtl/dpd_actuator.sv b/rtl/dpd_actuator.sv
--- a/rtl/dpd_actuator.sv
+++ b/rtl/dpd_actuator.sv
@@ -56,6 +56,7 @@
   logic [1:0]      swap_pending;
   logic [1:0]      bank_active;
   logic [1:0]      loaded;
+  logic [1:0]      clip;
   logic [1:0]      table_we;
   logic [1:0]      table_kernel;
   logic [5:0]      table_entry;
@@ -147,6 +148,7 @@
     .swap_pending(swap_pending),
     .bank_active(bank_active),
     .loaded(loaded),
+    .clip(clip),
     .table_we(table_we),
     .table_kernel(table_kernel),
     .table_entry(table_entry),
@@ -164,6 +166,7 @@
     .in_sample(in_band0),
     .in_frame(in_frame),
     .out_sample(out_band0),
+    .out_clip(clip[0]),
     .mag_out(band0_magnitude),
     .prod_out(band0_product),
     .mag_other(band1_magnitude),
@@ -193,6 +196,7 @@
     .in_sample(in_band1),
     .in_frame(in_frame),
     .out_sample(out_band1),
+    .out_clip(clip[1]),
     .mag_out(band1_magnitude),
     .prod_out(band1_product),
     .mag_other(band0_magnitude),
diff -ruN a/rtl/dpd_band.sv b/rtl/dpd_band.sv
--- a/rtl/dpd_band.sv
+++ b/rtl/dpd_band.sv
@@ -9,6 +9,7 @@
   input  logic [31:0] in_sample,
   input  logic        in_frame,
   output logic [31:0] out_sample,
+  output logic        out_clip,
   output logic [12:0] mag_out,
   output logic [23:0] prod_out,
   input  logic [12:0] mag_other,
@@ -279,7 +280,8 @@
     .out_valid     (valid_line[CONTROL_DEPTH]),
     .out_bypass    (bypass_line[CONTROL_DEPTH]),
     .bypass_sample (sample_line[CONTROL_DEPTH]),
-    .out_sample    (out_sample)
+    .out_sample    (out_sample),
+    .out_clip      (out_clip)
   );
 
 endmodule
diff -ruN a/rtl/kernel.sv b/rtl/kernel.sv
--- a/rtl/kernel.sv
+++ b/rtl/kernel.sv
@@ -11,7 +11,8 @@
   input  logic                      out_valid,
   input  logic                      out_bypass,
   input  logic [31:0]               bypass_sample,
-  output logic [31:0]               out_sample
+  output logic [31:0]               out_sample,
+  output logic                      out_clip
 );
 
   logic signed [24:0] product_i [KERNELS];
@@ -77,6 +78,9 @@
     end
   end
 
+  // Flag a rounded sum that the output register clips
+  assign out_clip = out_valid & ~out_bypass & (clips_output(sum_i) | clips_output(sum_q));
+
   // Round by 6 bits and saturate to 16 bits
   function automatic logic [15:0] round_output(input logic signed [26:0] value);
     logic signed [20:0] rounded;
@@ -90,4 +94,10 @@
     end
   endfunction
 
+  function automatic logic clips_output(input logic signed [26:0] value);
+    logic signed [20:0] rounded;
+    rounded = 21'((value + 27'sd32) >>> 6);
+    clips_output = (rounded > 21'sd32767) || (rounded < -21'sd32768);
+  endfunction
+
 endmodule
