--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -46,6 +46,9 @@
   logic [31:0] read_data;
   logic [31:0] codewords;
   logic [31:0] failures;
+  logic        clear_codewords;
+  logic        clear_failures;
+  logic        failed_sent;
 
   // Synchronize the reg reset level and the request toggle
   sync_2ff u_reg_alive (
@@ -128,16 +131,29 @@
     end
   end
 
-  // Count status words and failed codewords
+  // Count status words and failed codewords. A write clears a counter, and a status word sent in
+  // the same cycle is counted after the clear.
+  assign clear_codewords = write & (request_addr == ADDR_CODEWORDS);
+  assign clear_failures = write & (request_addr == ADDR_FAILURES);
+  assign failed_sent = status_sent & ~status_success;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       codewords <= '0;
-      failures <= '0;
+    end else if (clear_codewords) begin
+      codewords <= {31'd0, status_sent};
     end else if (status_sent) begin
       codewords <= codewords + 32'd1;
-      if (!status_success) begin
-        failures <= failures + 32'd1;
-      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      failures <= '0;
+    end else if (clear_failures) begin
+      failures <= {31'd0, failed_sent};
+    end else if (failed_sent) begin
+      failures <= failures + 32'd1;
     end
   end
 
