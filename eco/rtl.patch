Release 2.1 register map: STATUS.COMMIT_READY, INFO.REVISION = 2

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -69,7 +69,7 @@
   localparam int ERROR_CORE_IN_RESET  = 3;
 
   // INFO.REVISION of this register map
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -112,6 +112,8 @@
 
   logic              commit_result;
   logic [31:0]       read_value;
+  logic              core_ready;
+  logic              commit_ready;
 
   // Byte address bits 1:0 are ignored.
   assign word = reg_addr[11:2];
@@ -366,13 +368,18 @@
     end
   end
 
+  // STATUS.COMMIT_READY comes from the same crossed status as IDLE and CORE_READY, so it is only
+  // a hint: a CONTROL write or a core reset after the read still refuses or drops the commit.
+  assign core_ready = status.ready && !core_in_reset;
+  assign commit_ready = status.idle && core_ready && !engine_enable;
+
   // read data
   always_comb begin
     read_value = '0;
     case (word)
       ADDRESS_INFO: read_value[7:0] = {REVISION, 4'(LANES)};
       ADDRESS_CONTROL: read_value[0] = engine_enable;
-      ADDRESS_STATUS: read_value[2:0] = {|errors, status.ready && !core_in_reset, status.idle};
+      ADDRESS_STATUS: read_value[3:0] = {commit_ready, |errors, core_ready, status.idle};
       ADDRESS_ERRORS: read_value[3:0] = errors;
       ADDRESS_DESCRIPTOR_COUNT: read_value[15:0] = status.descriptor_errors;
       ADDRESS_LENGTH_COUNT: read_value[15:0] = status.length_errors;
