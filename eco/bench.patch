Release 1.2 bench and model: INFO.REVISION, STATUS.ERROR and counters that stop at 0xFFFF, checked in the
existing runs, in a saturation run that takes DESCRIPTOR_COUNT to its limit, and in the register port's unit test

--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -12,7 +12,7 @@
 
 # Runs as test:seed, the same list as the bench's plusargs in design.json
 BENCH_RUNS    := workload:1 crs:1 absent:1 frames:1 backpressure:1 backpressure:2 stalls:1 errors:1 \
-                 resets:1 twiddle:1 disable:1
+                 resets:1 twiddle:1 disable:1 saturation:1
 
 .PHONY: bench bench-lanes3 bench-unit bench-unit-kit bench-negative cases
 
--- a/tb/deframer_driver.sv
+++ b/tb/deframer_driver.sv
@@ -66,6 +66,33 @@
     end
   endtask
 
+  // Append a packet of one beat, its descriptor with tlast
+  function automatic void append_descriptor(input logic [255:0] descriptor);
+    if (count >= DEPTH) begin
+      error("packet list overflow at a one-beat packet");
+      return;
+    end
+    packets[count] = '0;
+    packets[count][MARKER] = 1'b1;
+    packets[count][255:0] = descriptor;
+    count++;
+  endfunction
+
+  // Empty the list to reuse it, once every packet has been sent. The markers go too,
+  // since append counts a file's entries by them.
+  function automatic void restart();
+    if (packet_index != count || beat_index != 0) begin
+      error($sformatf("list restarted at packet %0d of %0d", packet_index, count));
+      return;
+    end
+    for (int i = 0; i < count; i++) begin
+      packets[i] = '0;
+    end
+    count = 0;
+    packet_index = 0;
+    stop_at = 0;
+  endfunction
+
   function automatic void seed(input int value);
     random_state = 32'(value) ^ 32'h85ebca6b;
     if (random_state == 0) begin
--- a/tb/tx_ifft_bench.sv
+++ b/tb/tx_ifft_bench.sv
@@ -37,11 +37,13 @@
 
   localparam logic [31:0] IDLE = 32'h1;
   localparam logic [31:0] CORE_READY = 32'h2;
+  localparam logic [31:0] STATUS_ERROR = 32'h4;
   localparam logic [31:0] DESCRIPTOR_ERROR = 32'h1;
   localparam logic [31:0] LENGTH_ERROR = 32'h2;
   localparam logic [31:0] COMMIT_REFUSED = 32'h4;
   localparam logic [31:0] CORE_IN_RESET = 32'h8;
   localparam logic [31:0] STREAM_RESET = 32'h1;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam string CASES = "tests/cases/";
   localparam real REG_PERIOD_NS = 10.0;
@@ -238,7 +240,17 @@
     regs.read(INFO, data);
     lanes = int'(data[3:0]);
     check(lanes == 3 || lanes == 4, $sformatf("INFO reads LANES = %0d", lanes));
-    check(data[31:4] == 0, $sformatf("INFO reads 0x%08h, with bits above LANES set", data));
+    check(data[7:4] == REVISION, $sformatf("INFO reads REVISION = %0d, expected %0d", data[7:4], REVISION));
+    check(data[31:8] == 0, $sformatf("INFO reads 0x%08h, with bits above REVISION set", data));
+  endtask
+
+  // ERRORS, and STATUS.ERROR as its summary
+  task automatic expect_errors(input logic [31:0] value, input string what);
+    logic [31:0] data;
+    expect_register(ERRORS, 32'hffff_ffff, value, {"ERRORS ", what});
+    regs.read(STATUS, data);
+    check(data[2] == (value != 0), $sformatf("STATUS.ERROR is %b %s, expected %b", data[2], what, value != 0));
+    check(data[31:3] == 0, $sformatf("STATUS reads 0x%08h %s, with bits above ERROR set", data, what));
   endtask
 
   // Twiddle table: 256 commits from address 0
@@ -262,7 +274,7 @@
       write_register(TWIDDLE_COMMIT, 32'h1);
     end
     expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 0, "TWIDDLE_ADDRESS after the table");
-    expect_register(ERRORS, 32'hf, 0, "ERRORS after the table");
+    expect_errors(0, "after the table");
   endtask
 
   // Commit one word at an address
@@ -414,6 +426,7 @@
       "resets": run_resets();
       "twiddle": run_twiddle();
       "disable": run_disable();
+      "saturation": run_saturation();
       default: fail("unknown test");
     endcase
     finish_run();
--- a/tb/tx_ifft_runs.svh
+++ b/tb/tx_ifft_runs.svh
@@ -198,8 +198,9 @@
     check(flags[1] == (length_errors != previous_length),
           $sformatf("ERRORS.LENGTH is %b after %s", flags[1], packets[k]));
     check(flags[3:2] == 0, $sformatf("ERRORS reads 0x%08h after %s", flags, packets[k]));
+    expect_errors(flags, {"after ", packets[k]});
     write_register(ERRORS, DESCRIPTOR_ERROR | LENGTH_ERROR);
-    expect_register(ERRORS, 32'hf, 0, "ERRORS after clearing");
+    expect_errors(0, "after clearing");
     previous_descriptor = descriptor_errors;
     previous_length = length_errors;
   end
@@ -231,7 +232,7 @@
                     $sformatf("STREAM%0d after the register reset", i));
   end
   expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 0, "TWIDDLE_ADDRESS after the register reset");
-  expect_register(ERRORS, 32'hf, 0, "ERRORS after the register reset");
+  expect_errors(0, "after the register reset");
   expect_counters(0, 0);
   read_lanes();
 endtask
@@ -268,7 +269,7 @@
   // A commit while the core is in reset is not carried out
   wait_reg_cycles(5);
   commit_twiddle(7, '1);
-  expect_register(ERRORS, 32'hf, CORE_IN_RESET, "ERRORS after a commit in reset");
+  expect_errors(CORE_IN_RESET, "after a commit in reset");
   expect_register(TWIDDLE_ADDRESS, 32'hff, 7, "TWIDDLE_ADDRESS after a commit in reset");
   wait_reg_cycles(10);
 
@@ -288,7 +289,7 @@
   wait_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
   expect_counters(0, 0);
   write_register(ERRORS, CORE_IN_RESET);
-  expect_register(ERRORS, 32'hf, 0, "ERRORS after clearing");
+  expect_errors(0, "after clearing");
 
   // Register reset while the engine works and the deframer has stopped after
   // a group's LTE packet. The reset values reach the core while the ingress
@@ -434,11 +435,11 @@
   release_all();
   wait_bursts(base + 1, QUIET);
   commit_twiddle(5, changed[0]);
-  expect_register(ERRORS, 32'hf, COMMIT_REFUSED, "ERRORS after a commit while running");
+  expect_errors(COMMIT_REFUSED, "after a commit while running");
   expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 5, "TWIDDLE_ADDRESS after a refused commit");
   wait_bursts(base + bursts, QUIET);
   write_register(ERRORS, COMMIT_REFUSED);
-  expect_register(ERRORS, 32'hf, 0, "ERRORS after clearing");
+  expect_errors(0, "after clearing");
 
   // Accepted when idle; the changed word shows in every later transform
   disable_engine();
@@ -545,3 +546,110 @@
   check_all_taken();
   expect_counters(0, 0);
 endtask
+
+
+// Error counters at their limit. One-beat malformed packets, two cycles each at
+// the ingress, take DESCRIPTOR_COUNT to 0xFFFF and past it.
+localparam int COUNT_LIMIT = 65535;
+localparam logic [255:0] MALFORMED = 256'h59;  // stream 1, part 3, absent
+
+task automatic send_malformed(input int total);
+  int left;
+  int chunk;
+  left = total;
+  while (left > 0) begin
+    chunk = left < deframer.DEPTH ? left : deframer.DEPTH;
+    deframer.restart();
+    repeat (chunk) begin
+      deframer.append_descriptor(MALFORMED);
+    end
+    release_all();
+    wait_packets(deframer.count, 4 * chunk + 1000);
+    deframer.restart();
+    left -= chunk;
+  end
+
+  // Each error counts within a few cycles of its packet. The wait lets its status
+  // cross before a read that expects an unchanged count, which would otherwise
+  // pass on the status from before it.
+  wait_reg_cycles(20);
+endtask
+
+// ERRORS and STATUS.ERROR over many status crossings, which come every 3 to 4 reg_clk cycles
+task automatic expect_errors_held(input logic [31:0] value, input string what);
+  repeat (8) begin
+    expect_errors(value, what);
+  end
+endtask
+
+// The ingress tracks windows again after a window of absent parts
+task automatic resume_tracking();
+  int packet;
+  set_streams("streams_mixed");
+  enable_engine();
+  send("flush", packet);
+  play('{"absent_all"});
+endtask
+
+task automatic run_saturation();
+  int packet;
+  watchdog_cycles = 600000;
+  start("streams_mixed");
+  play('{"absent_all"});
+  expect_counters(0, 0);
+
+  // The last error below the limit, then the one that reaches it
+  send_malformed(COUNT_LIMIT - 1);
+  $display("saturation: %0d malformed packets sent by cycle %0d", COUNT_LIMIT - 1, cycle);
+  expect_counters(COUNT_LIMIT - 1, 0);
+  expect_errors(DESCRIPTOR_ERROR, "at 0xFFFE");
+  write_register(ERRORS, DESCRIPTOR_ERROR);
+  expect_errors(0, "cleared at 0xFFFE");
+  send_malformed(1);
+  expect_counters(COUNT_LIMIT, 0);
+  expect_errors(DESCRIPTOR_ERROR, "after the error that reaches 0xFFFF");
+
+  // Cleared at the limit, the bit stays clear through the errors after it
+  write_register(ERRORS, DESCRIPTOR_ERROR);
+  expect_errors_held(0, "cleared at 0xFFFF");
+  send_malformed(1);
+  expect_counters(COUNT_LIMIT, 0);
+  expect_errors_held(0, "after the error past 0xFFFF");
+  send_malformed(300);
+  expect_counters(COUNT_LIMIT, 0);
+  expect_errors_held(0, "after 300 errors past 0xFFFF");
+  check_all_taken();
+
+  // A register reset keeps the count. The first status after it only gives the
+  // baseline, and later errors leave the count and ERRORS as they are.
+  $display("saturation: register reset at cycle %0d, deframer at %0d of %0d", cycle, deframer.packet_index, deframer.count);
+  @(negedge reg_clk);
+  reg_rst_n = 0;
+  wait_reg_cycles(6);
+  reg_rst_n = 1;
+  expect_counters(COUNT_LIMIT, 0);
+  expect_errors_held(0, "after a register reset at 0xFFFF");
+  wait_status(IDLE, IDLE, "IDLE after the register reset");
+  resume_tracking();
+  send_malformed(5);
+  expect_counters(COUNT_LIMIT, 0);
+  expect_errors_held(0, "after errors past 0xFFFF that follow a register reset");
+
+  // A core reset clears the count, the first status after it sets no bit, and
+  // the next error counts from 0 and sets the bit again
+  $display("saturation: core reset at cycle %0d", cycle);
+  @(negedge clk);
+  rst_n = 0;
+  wait_reg_cycles(4);
+  @(negedge clk);
+  rst_n = 1;
+  wait_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
+  expect_counters(0, 0);
+  expect_errors_held(0, "after a core reset at 0xFFFF");
+  send("flush", packet);
+  play('{"absent_all"});
+  send_malformed(1);
+  expect_counters(1, 0);
+  expect_errors(DESCRIPTOR_ERROR, "after the first error past the core reset");
+  check_all_taken();
+endtask
--- a/tb/unit/reg_port_faults.py
+++ b/tb/unit/reg_port_faults.py
@@ -18,6 +18,11 @@
   ('core_sync', "  assign status_load = !core_resetting && ", "  assign status_load = ", 'status sent during stretch'),
   ('reg_port', "      errors <= (errors & ~reg_wdata[3:0]) | error_set;", "      errors <= errors & ~reg_wdata[3:0];", 'clear beats set'),
   ('core_sync', "    if (rst_n && commit_pending) begin", "    if (!rst_n) begin\n      commit_accepted <= 1'b0;\n    end else if (commit_pending) begin", 'answer reset with the core'),
+  ('core_sync', "if (descriptor_error && !(&descriptor_errors)) begin", "if (descriptor_error) begin", 'descriptor count wraps'),
+  ('core_sync', "if (length_error && !(&length_errors)) begin", "if (length_error) begin", 'length count wraps'),
+  ('reg_port', "error_set[ERROR_LENGTH] = status_captured && length_count_changed;", "error_set[ERROR_LENGTH] = status_captured && (length_count_changed || &status.length_errors);", 'bit set again at the limit'),
+  ('reg_port', "ADDRESS_STATUS: read_value[2:0] = {|errors, ", "ADDRESS_STATUS: read_value[2:0] = {1'b0, ", 'no STATUS.ERROR'),
+  ('reg_port', "ADDRESS_INFO: read_value[7:0] = {REVISION, 4'(LANES)};", "ADDRESS_INFO: read_value[7:0] = {4'd0, 4'(LANES)};", 'REVISION 0'),
 ]
 selected = sys.argv[1:]
 missed = 0
--- a/tb/unit/reg_port_tb.sv
+++ b/tb/unit/reg_port_tb.sv
@@ -5,6 +5,7 @@
   import tx_ifft_pkg::*;
 
   localparam int LANES = 4;
+  localparam logic [31:0] INFO_VALUE = {24'h0, 4'd1, 4'(LANES)};
   localparam int REG_PERIOD = 10000;
 
   // word offsets
@@ -354,7 +355,7 @@
 
   // tests
   task automatic test_reset_values;
-    expect_register(INFO, 32'(LANES));
+    expect_register(INFO, INFO_VALUE);
     expect_register(CONTROL, 32'h0);
     expect_register(ERRORS, 32'h0);
     for (int i = 0; i < STREAMS; i++) begin
@@ -403,7 +404,7 @@
 
     // read-only registers ignore writes
     write_register(INFO, 32'hFFFF_FFFF);
-    expect_register(INFO, 32'(LANES));
+    expect_register(INFO, INFO_VALUE);
     write_register(DESCRIPTOR_COUNT, 32'hFFFF_FFFF);
     write_register(LENGTH_COUNT, 32'hFFFF_FFFF);
     write_register(STATUS, 32'h0);
@@ -431,7 +432,7 @@
       check(reg_ack === 1'b0, "second ack while the request stays high");
     end
     reg_req = 1'b0;
-    expect_register(INFO, 32'(LANES));
+    expect_register(INFO, INFO_VALUE);
 
     // every stream register reaches the snapshot whole
     for (int round = 0; round < 20; round++) begin
@@ -448,6 +449,7 @@
 
   task automatic test_status;
     logic [31:0] value;
+    logic [31:0] length;
 
     // counters and sticky bits
     pulse_errors(3, 5);
@@ -455,12 +457,15 @@
     expect_register(DESCRIPTOR_COUNT, 32'd3);
     expect_register(LENGTH_COUNT, 32'd5);
     expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
+    expect_register(STATUS, 32'h7);
     write_register(ERRORS, 32'h0);
     expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
     write_register(ERRORS, 32'(ERROR_DESCRIPTOR));
     expect_register(ERRORS, 32'(ERROR_LENGTH));
+    expect_register(STATUS, 32'h7);
     write_register(ERRORS, 32'hFFFF_FFFF);
     expect_register(ERRORS, 32'h0);
+    expect_register(STATUS, 32'h3);
     wait_settled();
     expect_register(ERRORS, 32'h0);
     pulse_errors(0, 1);
@@ -508,13 +513,31 @@
     wait_settled();
     expect_register(STATUS, 32'h3);
 
-    // the counters wrap
+    // Both counters stop at 0xFFFF. The error that reaches it sets the bit once,
+    // and later ones leave a cleared bit clear.
     read_register(DESCRIPTOR_COUNT, value);
-    pulse_errors(65536 - int'(value) + 2, 0);
+    read_register(LENGTH_COUNT, length);
+    pulse_errors(65534 - int'(value), 65534 - int'(length));
+    wait_settled();
+    expect_register(DESCRIPTOR_COUNT, 32'hFFFE);
+    expect_register(LENGTH_COUNT, 32'hFFFE);
+    write_register(ERRORS, 32'hF);
+    expect_register(STATUS, 32'h3);
+    pulse_errors(1, 1);
     wait_settled();
-    expect_register(DESCRIPTOR_COUNT, 32'd2);
-    read_register(ERRORS, value);
-    check(value[0] === 1'b1, "no descriptor error after the wrap");
+    expect_register(DESCRIPTOR_COUNT, 32'hFFFF);
+    expect_register(LENGTH_COUNT, 32'hFFFF);
+    expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
+    expect_register(STATUS, 32'h7);
+    write_register(ERRORS, 32'hF);
+    pulse_errors(3, 2);
+    wait_settled();
+    expect_register(DESCRIPTOR_COUNT, 32'hFFFF);
+    expect_register(LENGTH_COUNT, 32'hFFFF);
+    expect_register(ERRORS, 32'h0);
+    expect_register(STATUS, 32'h3);
+    wait_settled();
+    expect_register(ERRORS, 32'h0);
     write_register(ERRORS, 32'hF);
   endtask
 
--- a/model/test_block.py
+++ b/model/test_block.py
@@ -61,7 +61,7 @@
 def test_register_reset_values_and_masks():
     for lanes in (3, 4):
         block = Block(lanes)
-        assert block.read(INFO) == lanes
+        assert block.read(INFO) == 0x10 | lanes
         assert block.read(CONTROL) == 0
         assert block.read(STATUS) == 3
         assert block.read(ERRORS) == 0
@@ -130,8 +130,11 @@
     assert block.read(STATUS) & 2 == 0
     block.write(TWIDDLE_COMMIT, 1)
     assert block.read(ERRORS) == 8
+    assert block.read(STATUS) & 6 == 4
     assert block.read(TWIDDLE_ADDRESS) == 0
     block.core_release()
+    assert block.read(STATUS) == 7
+    block.write(ERRORS, 8)
     assert block.read(STATUS) == 3
 
 
@@ -361,7 +364,7 @@
     count = len(block.bursts)
     assert count == 2 and block.read(DESCRIPTOR_COUNT) == 1
     block.core_reset(hold=True)
-    assert block.read(STATUS) == 0
+    assert block.read(STATUS) == 4
     assert block.read(DESCRIPTOR_COUNT) == 1
     try:
         block.beat(0, 1)
@@ -372,6 +375,8 @@
     block.core_release()
     assert block.core_resets == [count]
     assert block.read(DESCRIPTOR_COUNT) == 0
+    assert block.read(STATUS) == 6
+    block.write(ERRORS, 1)
     assert block.read(STATUS) == 2
     block.feed(first[100:])
     assert len(block.bursts) == count
@@ -408,20 +413,77 @@
     block = running_block()
     block.feed(window(0, skip={1: None}))
     assert block.read(ERRORS) == 1
+    assert block.read(STATUS) & 4 == 4
     block.write(ERRORS, 3)
     assert block.read(ERRORS) == 0
+    assert block.read(STATUS) & 4 == 0
     block.feed(window(1)[:2] + packet(1, 0, 0, 0, 1, 0, 0, samples=[]))
     assert block.read(ERRORS) == 2
+    assert block.read(STATUS) & 4 == 4
     assert block.read(LENGTH_COUNT) == 1
 
 
-def test_descriptor_counter_wraps():
+def test_descriptor_counter_stops_at_limit():
     block = running_block()
     block.feed(window(0, streams=range(1)))
     bad = descriptor(1, 3, 0, 1, 0, 0, 0)
-    for _ in range(65537):
+    for _ in range(65534):
         block.beat(bad, 1)
-    assert block.read(DESCRIPTOR_COUNT) == 1
+    assert block.read(DESCRIPTOR_COUNT) == 0xFFFE
+    block.write(ERRORS, 1)
+    block.beat(bad, 1)
+    assert block.read(DESCRIPTOR_COUNT) == 0xFFFF
+    assert block.read(ERRORS) == 1
+    assert block.read(STATUS) & 4 == 4
+    block.write(ERRORS, 1)
+    assert block.read(STATUS) & 4 == 0
+    for _ in range(3):
+        block.beat(bad, 1)
+    assert block.read(DESCRIPTOR_COUNT) == 0xFFFF
+    assert block.read(ERRORS) == 0
+    assert block.read(STATUS) & 4 == 0
+
+    # a register reset keeps the count and sets no bit
+    block.register_reset()
+    assert block.read(DESCRIPTOR_COUNT) == 0xFFFF
+    assert block.read(ERRORS) == 0
+
+    # a core reset clears the count, and it counts again
+    block.core_reset()
+    assert block.read(DESCRIPTOR_COUNT) == 0
+    assert block.read(ERRORS) == 0
+    assert block.read(STATUS) == 3
+
+
+def test_length_counter_stops_at_limit():
+    block = running_block()
+    block.feed(window(0, streams=range(1)))
+
+    # a 30 kHz window from stream 1 on, every part present but sent as its descriptor alone
+    short = []
+    for stream in list(range(1, 8)) + [0]:
+        for part in (0, 1, 2):
+            short += packet(stream, part, stream == 0, 0, 1, 0, 1, samples=[])
+    block.feed(short)
+    assert block.read(LENGTH_COUNT) == 24
+    assert block.read(DESCRIPTOR_COUNT) == 0
+
+    # The count starts 22 short of the limit: 2,731 windows of bursts would take a minute here.
+    block.length_count = 0xFFFF - 22
+    block.write(ERRORS, 2)
+    block.feed(short[:21])
+    assert block.read(LENGTH_COUNT) == 0xFFFE
+    block.write(ERRORS, 2)
+    block.feed(short[21:22])
+    assert block.read(LENGTH_COUNT) == 0xFFFF
+    assert block.read(ERRORS) == 2
+    assert block.read(STATUS) & 4 == 4
+    block.write(ERRORS, 2)
+    block.feed(short[22:] + short)
+    assert block.read(LENGTH_COUNT) == 0xFFFF
+    assert block.read(DESCRIPTOR_COUNT) == 0
+    assert block.read(ERRORS) == 0
+    assert block.read(STATUS) & 4 == 0
 
 
 def test_one_burst_per_enabled_stream_per_window_under_random_loss():
--- a/model/tx_ifft/block.py
+++ b/model/tx_ifft/block.py
@@ -24,6 +24,10 @@
 ERROR_COMMIT_REFUSED = 1 << 2
 ERROR_CORE_IN_RESET = 1 << 3
 
+STATUS_ERROR = 1 << 2
+REVISION = 1
+COUNT_LIMIT = 0xFFFF
+
 STREAM_RESET = 0x01
 BEAT_MASK = (1 << 256) - 1
 
@@ -138,11 +142,11 @@
         addr &= 0xFFC
         idle, ready, descriptors, lengths = self._status()
         if addr == INFO:
-            return self.lanes
+            return REVISION << 4 | self.lanes
         if addr == CONTROL:
             return self.control
         if addr == STATUS:
-            return int(idle) | int(ready) << 1
+            return int(idle) | int(ready) << 1 | (STATUS_ERROR if self.errors else 0)
         if addr == ERRORS:
             return self.errors
         if addr == DESCRIPTOR_COUNT:
@@ -249,13 +253,19 @@
         self._packet = None
         self._expected = (0, PART_LTE)
 
+    # A counter stops at COUNT_LIMIT. Its ERRORS bit is set only when the count changes, so
+    # the errors after the stop set it no more.
     def _count_descriptor_error(self):
-        self.descriptor_count = (self.descriptor_count + 1) & 0xFFFF
+        if self.descriptor_count == COUNT_LIMIT:
+            return
+        self.descriptor_count += 1
         if not self._register_held:
             self.errors |= ERROR_DESCRIPTOR
 
     def _count_length_error(self):
-        self.length_count = (self.length_count + 1) & 0xFFFF
+        if self.length_count == COUNT_LIMIT:
+            return
+        self.length_count += 1
         if not self._register_held:
             self.errors |= ERROR_LENGTH
 
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
     "plusargs": ["+test=workload +seed=1", "+test=crs +seed=1", "+test=absent +seed=1",
                  "+test=frames +seed=1", "+test=backpressure +seed=1", "+test=backpressure +seed=2",
                  "+test=stalls +seed=1", "+test=errors +seed=1",
-                 "+test=resets +seed=1", "+test=twiddle +seed=1", "+test=disable +seed=1"]
+                 "+test=resets +seed=1", "+test=twiddle +seed=1", "+test=disable +seed=1",
+                 "+test=saturation +seed=1"]
   },
   "spec": "doc/plan.rst",
   "model": "model/tx_ifft/block.py",
