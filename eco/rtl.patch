Release 1.2 register map: STATUS.ERROR, INFO.REVISION = 1, error counters that stop at 0xFFFF

--- a/rtl/core_sync.sv
+++ b/rtl/core_sync.sv
@@ -132,15 +132,16 @@
   end
 
   // error counters
+  // Each stops at 0xFFFF, so that a full count reads as 65,535 or more and no longer changes.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       descriptor_errors <= '0;
       length_errors <= '0;
     end else begin
-      if (descriptor_error) begin
+      if (descriptor_error && !(&descriptor_errors)) begin
         descriptor_errors <= descriptor_errors + 16'd1;
       end
-      if (length_error) begin
+      if (length_error && !(&length_errors)) begin
         length_errors <= length_errors + 16'd1;
       end
     end
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -68,6 +68,9 @@
   localparam int ERROR_COMMIT_REFUSED = 2;
   localparam int ERROR_CORE_IN_RESET  = 3;
 
+  // INFO.REVISION of this register map
+  localparam logic [3:0] REVISION = 4'd1;
+
   typedef enum logic [2:0] {
     IDLE,
     RELEASE,
@@ -367,9 +370,9 @@
   always_comb begin
     read_value = '0;
     case (word)
-      ADDRESS_INFO: read_value[3:0] = 4'(LANES);
+      ADDRESS_INFO: read_value[7:0] = {REVISION, 4'(LANES)};
       ADDRESS_CONTROL: read_value[0] = engine_enable;
-      ADDRESS_STATUS: read_value[1:0] = {status.ready && !core_in_reset, status.idle};
+      ADDRESS_STATUS: read_value[2:0] = {|errors, status.ready && !core_in_reset, status.idle};
       ADDRESS_ERRORS: read_value[3:0] = errors;
       ADDRESS_DESCRIPTOR_COUNT: read_value[15:0] = status.descriptor_errors;
       ADDRESS_LENGTH_COUNT: read_value[15:0] = status.length_errors;
