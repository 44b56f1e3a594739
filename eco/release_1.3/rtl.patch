--- a/rtl/csr_bank.sv
+++ b/rtl/csr_bank.sv
@@ -66,6 +66,8 @@
   logic [1:0]  arm_now;
   logic        error_now;
   logic        reset_seen;
+  logic        reset_seen_read;
+  logic        address_named;
   logic        write_error;
   logic [1:0]  saturated;
   logic [31:0] read_value;
@@ -130,11 +132,17 @@
     assign band_select[band] = address[15:6] == '0 && address[5:4] == 2'(band + 1);
   end
 
+  assign address_named = address == ADDR_ID || address == ADDR_SWAP || address == ADDR_STATUS
+                         || band_select[0] || band_select[1] || table_select;
+
   // Drop table writes, ALIGN writes and arms of a band with a swap pending
   always_comb begin
     table_write_now = '0;
     arm_now = '0;
     error_now = 1'b0;
+    if (write_now && !address_named) begin
+      error_now = 1'b1;
+    end
     if (write_now && table_select && table_built) begin
       if (swap_pending[table_band]) begin
         error_now = 1'b1;
@@ -204,13 +212,25 @@
     end
   end
 
+  // Note a STATUS read since the last reset
+  // A clear is taken only after such a read, so that a clear replayed after
+  // a dp_clk reset leaves the reset visible. Only a reset sets RESET_SEEN, so
+  // every such read returned it as 1 while it was still set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen_read <= 1'b0;
+    end else if (active && !access_write && address == ADDR_STATUS) begin
+      reset_seen_read <= 1'b1;
+    end
+  end
+
   // Set and clear the status flags
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reset_seen <= 1'b1;
       write_error <= 1'b0;
     end else begin
-      if (write_now && address == ADDR_STATUS && access_wdata[0]) begin
+      if (write_now && address == ADDR_STATUS && access_wdata[0] && reset_seen_read) begin
         reset_seen <= 1'b0;
       end
       if (write_now && address == ADDR_STATUS && access_wdata[1]) begin
@@ -238,6 +258,9 @@
     end
   end
 
+  // Check that RESET_SEEN is cleared only after a read returned it
+  assert property (@(posedge clk) disable iff (!rst_n) $fell(reset_seen) |-> $past(reset_seen_read));
+
   // Check that no clip is lost, a clearing write included
   for (genvar band = 0; band < 2; band++) begin : g_saturation_check
     assert property (@(posedge clk) disable iff (!rst_n) clip[band] |=> saturated[band]);
