Release 2.1 bench and model: STATUS.COMMIT_READY at its limits and INFO.REVISION = 2, in the existing runs, the model's tests and the register port's unit test and faults

--- a/model/README.rst
+++ b/model/README.rst
@@ -178,3 +178,28 @@ Test                                        Change
 descriptor alone, 24 length errors a window, and starts the count 22 short of
 the limit, because 2,731 windows of bursts take about a minute in the model.
 
+Release 2.1
+===========
+
+Release 2.1 adds STATUS.COMMIT_READY and raises INFO.REVISION to 2. Its model
+change stands as a patch in eco/ on release 2.0's model. The model reads bit 3
+as its IDLE and CORE_READY with CONTROL.ENGINE_ENABLE at 0. It has no status
+crossing, so it cannot show the first reads after a register reset, or a stale
+IDLE after a short enable, which the bench checks at the ports. Release 2.1
+amends these tests:
+
+===============================================================  ===========================================
+Test                                                             Change
+===============================================================  ===========================================
+``test_register_reset_values_and_masks``                         INFO reads 0x20 plus LANES, STATUS 0xB
+``test_commit_while_core_in_reset``                              STATUS 0xF, then 0xB once ERRORS is clear
+``test_commit_refused_until_the_open_group_is_closed``           COMMIT_READY 0 with IDLE while the group is
+                                                                 open, 1 with it once it has closed
+``test_register_reset_stops_the_engine_at_group_boundary``       STATUS 0xB after the reset
+``test_descriptor_counter_stops_at_limit``                       STATUS 0xB after the core reset
+===============================================================  ===========================================
+
+``test_commit_ready_follows_idle_ready_and_enable`` (the enable, a CONTROL
+write and a core reset between the read and the commit, and a register reset)
+and ``test_commit_ready_clear_while_draining`` are new.
+
--- a/model/test_block.py
+++ b/model/test_block.py
@@ -61,9 +61,9 @@ def zero_burst(stream, length):
 def test_register_reset_values_and_masks():
     for lanes in (3, 4):
         block = Block(lanes)
-        assert block.read(INFO) == 0x10 | lanes
+        assert block.read(INFO) == 0x20 | lanes
         assert block.read(CONTROL) == 0
-        assert block.read(STATUS) == 3
+        assert block.read(STATUS) == 0xB
         assert block.read(ERRORS) == 0
         for stream in range(8):
             assert block.read(STREAM0 + 4 * stream) == 1
@@ -117,9 +117,9 @@ def test_commit_refused_until_the_open_group_is_closed():
     block.write(CONTROL, 0)
     block.write(TWIDDLE_COMMIT, 1)
     assert block.read(ERRORS) == 4
-    assert block.read(STATUS) & 1 == 0
+    assert block.read(STATUS) & 9 == 0
     block.feed(packet(1, 0, 0, 0, 0, 0, 0, samples=tone(2048, [3]))[10:])
-    assert block.read(STATUS) & 1 == 1
+    assert block.read(STATUS) & 9 == 9
     block.write(TWIDDLE_COMMIT, 1)
     assert block.read(TWIDDLE_ADDRESS) == 1
 
@@ -133,9 +133,63 @@ def test_commit_while_core_in_reset():
     assert block.read(STATUS) & 6 == 4
     assert block.read(TWIDDLE_ADDRESS) == 0
     block.core_release()
-    assert block.read(STATUS) == 7
+    assert block.read(STATUS) == 0xF
+    block.write(ERRORS, 8)
+    assert block.read(STATUS) == 0xB
+
+
+def test_commit_ready_follows_idle_ready_and_enable():
+    block = Block()
+    assert block.read(STATUS) == 0xB
+
+    # ENGINE_ENABLE clears it at once, and a write of 0 brings it back with IDLE
+    block.write(CONTROL, 1)
+    assert block.read(STATUS) & 8 == 0
+    block.write(CONTROL, 0)
+    assert block.read(STATUS) == 0xB
+
+    # a CONTROL write between the read and the commit gets the commit refused
+    assert block.read(STATUS) & 8 == 8
+    block.write(TWIDDLE_ADDRESS, 3)
+    block.write(TWIDDLE_DATA0, 0xBEEF)
+    block.write(CONTROL, 1)
+    block.write(TWIDDLE_COMMIT, 1)
+    assert block.read(ERRORS) == 4
+    assert block.read(TWIDDLE_ADDRESS) == 3
+    assert block.table == twiddle_table()
+    block.write(CONTROL, 0)
+    block.write(ERRORS, 4)
+    assert block.read(STATUS) == 0xB
+
+    # a core reset between the read and the commit: IDLE from the last status, the commit
+    # not carried out, and the bit back with CORE_READY
+    assert block.read(STATUS) & 8 == 8
+    block.core_reset(hold=True)
+    assert block.read(STATUS) == 1
+    block.write(TWIDDLE_COMMIT, 1)
+    assert block.read(ERRORS) == 8
+    assert block.read(STATUS) == 5
+    block.core_release()
+    assert block.read(STATUS) == 0xF
     block.write(ERRORS, 8)
-    assert block.read(STATUS) == 3
+    assert block.read(STATUS) == 0xB
+    assert block.read(TWIDDLE_ADDRESS) == 3
+    assert block.table == twiddle_table()
+
+    # a register reset leaves it set once the engine is idle
+    block.register_reset()
+    assert block.read(STATUS) == 0xB
+
+
+def test_commit_ready_clear_while_draining():
+    block = running_block()
+    block.feed(window(0, streams=range(1)))
+    assert block.read(STATUS) & 9 == 0
+    block.feed(packet(1, 0, 0, 0, 0, 0, 0, samples=tone(2048, [3]))[:10])
+    block.write(CONTROL, 0)
+    assert block.read(STATUS) == 2
+    block.feed(packet(1, 0, 0, 0, 0, 0, 0, samples=tone(2048, [3]))[10:])
+    assert block.read(STATUS) == 0xB
 
 
 def test_full_window_bit_exact():
@@ -404,7 +458,7 @@ def test_register_reset_stops_the_engine_at_group_boundary():
     assert block.read(CONTROL) == 0
     assert block.read(STREAM0 + 4) == 1
     assert [dest for dest, _ in block.bursts] == [0, 2, 3]
-    assert block.read(STATUS) == 3
+    assert block.read(STATUS) == 0xB
     block.feed(group(3, 3)[1:] + window(3, streams=range(4, 8)) + window(4))
     assert len(block.bursts) == 3
 
@@ -452,7 +506,7 @@ def test_descriptor_counter_stops_at_limit():
     block.core_reset()
     assert block.read(DESCRIPTOR_COUNT) == 0
     assert block.read(ERRORS) == 0
-    assert block.read(STATUS) == 3
+    assert block.read(STATUS) == 0xB
 
 
 def test_length_counter_stops_at_limit():
--- a/model/tx_ifft/block.py
+++ b/model/tx_ifft/block.py
@@ -25,7 +25,8 @@ ERROR_COMMIT_REFUSED = 1 << 2
 ERROR_CORE_IN_RESET = 1 << 3
 
 STATUS_ERROR = 1 << 2
-REVISION = 1
+STATUS_COMMIT_READY = 1 << 3
+REVISION = 2
 COUNT_LIMIT = 0xFFFF
 
 STREAM_RESET = 0x01
@@ -146,7 +147,10 @@ class Block:
         if addr == CONTROL:
             return self.control
         if addr == STATUS:
-            return int(idle) | int(ready) << 1 | (STATUS_ERROR if self.errors else 0)
+            # COMMIT_READY is only a hint: the commit itself is still refused or dropped by the core.
+            commit_ready = idle and ready and not self.control & 1
+            return (int(idle) | int(ready) << 1 | (STATUS_ERROR if self.errors else 0)
+                    | (STATUS_COMMIT_READY if commit_ready else 0))
         if addr == ERRORS:
             return self.errors
         if addr == DESCRIPTOR_COUNT:
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -319,6 +319,41 @@ every length error closes a part and the windows' bursts must go out. It has an
 own check, ``make check-length-saturation`` (checks/length_saturation_tb.sv),
 outside the bench, among the checks that ``make signoff`` runs.
 
+Release 2.1
+===========
+
+Release 2.1 adds STATUS.COMMIT_READY and raises INFO.REVISION to 2, as a
+metal-only ECO on release 2.0's layout. Its bench and model change stands as a
+patch in eco/ on release 2.0's bench, which ``make eco-source`` applies to a
+copy in build/eco/source.
+
+Every read of STATUS holds COMMIT_READY to IDLE, CORE_READY and ENGINE_ENABLE
+as the bench last wrote it, and bits 31:4 to 0. INFO must read REVISION = 2.
+Four runs check the cases at the limit:
+
+==========  ========================================================================
+Run         Cases
+==========  ========================================================================
+saturation  a read of STATUS raised during a register reset reads 0, before the
+            first status has crossed, and 0xB once IDLE is back
+resets      a core reset with the engine idle: 0xB before it, 0x1 in it, the bit at
+            0 until CORE_READY is back, then 0xB; a core reset of four cycles between
+            a read of the bit and a commit gives CORE_IN_RESET
+twiddle     ENGINE_ENABLE written 1 and 0 back to back, and with a read between that
+            gives 0x3; the bit is back at 1 and a commit is accepted. ENGINE_ENABLE
+            written 1 between a read of the bit and a commit: refused one access
+            later, refused or accepted right after the write
+disable     the bit reads 0 in every read while the engine drains after a disable
+            inside a group, and 1 when IDLE rises
+==========  ========================================================================
+
+The unit test (tb/unit) drives the port at its fastest over each phase of the
+configuration handshake for the enable pulse and the commit after an enable,
+and its fault script gains six faults: REVISION 1, no COMMIT_READY, and four
+that drop or change a term of the bit. The run
+record Release 2.1 ECO: function gives the amended checks, each new check's
+failure on release 2.0's RTL and the run times.
+
 Readings of the specification
 =============================
 
--- a/tb/tx_ifft_bench.sv
+++ b/tb/tx_ifft_bench.sv
@@ -38,12 +38,13 @@ module tx_ifft_bench (
   localparam logic [31:0] IDLE = 32'h1;
   localparam logic [31:0] CORE_READY = 32'h2;
   localparam logic [31:0] STATUS_ERROR = 32'h4;
+  localparam logic [31:0] COMMIT_READY = 32'h8;
   localparam logic [31:0] DESCRIPTOR_ERROR = 32'h1;
   localparam logic [31:0] LENGTH_ERROR = 32'h2;
   localparam logic [31:0] COMMIT_REFUSED = 32'h4;
   localparam logic [31:0] CORE_IN_RESET = 32'h8;
   localparam logic [31:0] STREAM_RESET = 32'h1;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   localparam string CASES = "tests/cases/";
   localparam real REG_PERIOD_NS = 10.0;
@@ -59,6 +60,7 @@ module tx_ifft_bench (
   int lanes;
   logic [31:0] streams [8];
   logic [127:0] twiddles [256];
+  logic enable_written;
 
   assign scan_en = 0;
   assign scan_in = '0;
@@ -113,6 +115,7 @@ module tx_ifft_bench (
     cycle = 0;
     errors = 0;
     lanes = 0;
+    enable_written = 0;
     watchdog_cycles = 200000;
     for (int i = 0; i < 8; i++) begin
       streams[i] = STREAM_RESET;
@@ -188,10 +191,20 @@ module tx_ifft_bench (
   endtask
 
   // Register access
+  // ENGINE_ENABLE as last written, for STATUS.COMMIT_READY. A register reset clears it once
+  // the port leaves reset, since an access that the port answers in the first cycles of
+  // the reset still sees the old value.
   task automatic write_register(input logic [11:0] address, input logic [31:0] data);
     regs.write(address, data);
+    if (address[11:2] == CONTROL[11:2]) begin
+      enable_written = data[0];
+    end
   endtask
 
+  always @(posedge reg_rst_n) begin
+    enable_written = 0;
+  end
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
     regs.read(address, data);
   endtask
@@ -205,13 +218,27 @@ module tx_ifft_bench (
     end
   endtask
 
+  // STATUS.COMMIT_READY is IDLE and CORE_READY with ENGINE_ENABLE at 0, in every read
+  function automatic void check_status(input logic [31:0] data, input string what);
+    logic ready;
+    ready = data[0] && data[1] && !enable_written;
+    check(data[3] === ready, $sformatf("STATUS reads 0x%08h %s: COMMIT_READY is %b with ENGINE_ENABLE %b, expected %b",
+                                       data, what, data[3], enable_written, ready));
+    check(data[31:4] == 0, $sformatf("STATUS reads 0x%08h %s, with bits above COMMIT_READY set", data, what));
+  endfunction
+
+  task automatic read_status(output logic [31:0] data, input string what);
+    regs.read(STATUS, data);
+    check_status(data, what);
+  endtask
+
   // Poll STATUS until the masked bits match, or fail
   task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
     logic [31:0] data;
     int polls;
     polls = 0;
     do begin
-      regs.read(STATUS, data);
+      read_status(data, {"while waiting for ", what});
       polls++;
     end while ((data & mask) !== (value & mask) && polls < STATUS_POLLS);
     if ((data & mask) !== (value & mask)) begin
@@ -248,9 +275,8 @@ module tx_ifft_bench (
   task automatic expect_errors(input logic [31:0] value, input string what);
     logic [31:0] data;
     expect_register(ERRORS, 32'hffff_ffff, value, {"ERRORS ", what});
-    regs.read(STATUS, data);
+    read_status(data, what);
     check(data[2] == (value != 0), $sformatf("STATUS.ERROR is %b %s, expected %b", data[2], what, value != 0));
-    check(data[31:3] == 0, $sformatf("STATUS reads 0x%08h %s, with bits above ERROR set", data, what));
   endtask
 
   // Twiddle table: 256 commits from address 0
--- a/tb/tx_ifft_runs.svh
+++ b/tb/tx_ifft_runs.svh
@@ -277,7 +277,7 @@ task automatic run_resets();
   @(negedge clk);
   rst_n = 1;
   check(deframer.tvalid === 1'b1, "no stream beat offered as the core reset ends");
-  read_register(STATUS, data);
+  read_status(data, "in the first cycle after the core reset");
   check(dfe.dropped_bursts <= 1, "more than one open burst at the core reset");
 
   // The next full window is bit-exact; the rest of the cut one is consumed without effect
@@ -362,6 +362,9 @@ task automatic run_resets();
         || data[3:0] == 0 && ending_address == 10, "commit cut by a core reset");
   write_register(ERRORS, CORE_IN_RESET);
   wait_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
+  expect_errors(0, "after clearing");
+  commit_ready_core_reset();
+  commit_after_core_reset(11);
 
   // Back to work with the same table: a bit-exact window
   set_streams("streams_mixed");
@@ -468,6 +471,13 @@ task automatic run_twiddle();
   send("flush", packet);
   play('{"twiddle_window"});
   check_all_taken();
+
+  // COMMIT_READY at the enable's limits, from an idle engine
+  disable_engine();
+  commit_ready_enable_pulse(0, 20);
+  commit_ready_enable_pulse(1, 21);
+  commit_after_enable(1, 22);
+  commit_after_enable(0, 23);
 endtask
 
 // Engine disable with the deframer stopped inside a group
@@ -492,8 +502,10 @@ task automatic run_disable();
 
   // The open group closes, its burst is sent and IDLE rises
   write_register(CONTROL, 0);
-  wait_bursts(base + bursts, QUIET);
-  wait_status(IDLE, IDLE, "IDLE after the disable");
+  fork
+    wait_bursts(base + bursts, QUIET);
+    expect_drain("after the disable inside a group");
+  join
 
   // The rest of the window is taken and dropped
   send("disable_tail", tail);
@@ -593,6 +605,7 @@ endtask
 
 task automatic run_saturation();
   int packet;
+  logic [31:0] status;
   watchdog_cycles = 600000;
   start("streams_mixed");
   play('{"absent_all"});
@@ -623,13 +636,13 @@ task automatic run_saturation();
   // A register reset keeps the count. The first status after it only gives the
   // baseline, and later errors leave the count and ERRORS as they are.
   $display("saturation: register reset at cycle %0d, deframer at %0d of %0d", cycle, deframer.packet_index, deframer.count);
-  @(negedge reg_clk);
-  reg_rst_n = 0;
-  wait_reg_cycles(6);
-  reg_rst_n = 1;
+  register_reset_status();
   expect_counters(COUNT_LIMIT, 0);
   expect_errors_held(0, "after a register reset at 0xFFFF");
   wait_status(IDLE, IDLE, "IDLE after the register reset");
+  read_status(status, "after the register reset");
+  check(status[3:0] == (COMMIT_READY | CORE_READY | IDLE),
+        $sformatf("STATUS reads 0x%08h once IDLE is back after the register reset, expected 0x0000000b", status));
   resume_tracking();
   send_malformed(5);
   expect_counters(COUNT_LIMIT, 0);
@@ -653,3 +666,212 @@ task automatic run_saturation();
   expect_errors(DESCRIPTOR_ERROR, "after the first error past the core reset");
   check_all_taken();
 endtask
+
+
+// STATUS.COMMIT_READY at its limits
+
+// Register reset with a read of STATUS raised while it is asserted. The read is the port's
+// first access after the reset, before the first status has crossed, so STATUS reads 0.
+task automatic register_reset_status();
+  logic [31:0] data;
+  @(negedge reg_clk);
+  reg_rst_n = 0;
+  fork
+    begin
+      wait_reg_cycles(4);
+      read_status(data, "in the first access after a register reset");
+    end
+    begin
+      wait_reg_cycles(6);
+      reg_rst_n = 1;
+    end
+  join
+  check(data == 0, $sformatf("STATUS reads 0x%08h in the first access after a register reset, expected 0 before the first status has crossed", data));
+endtask
+
+// Core reset with the engine disabled and idle. COMMIT_READY falls with CORE_READY while
+// IDLE still reads 1 from the last status, stays 0 after the reset until CORE_READY is
+// back, and then reads 1.
+task automatic commit_ready_core_reset();
+  logic [31:0] data;
+  int polls;
+  int held;
+  int after;
+
+  read_status(data, "before a core reset with the engine idle");
+  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
+        $sformatf("STATUS reads 0x%08h before a core reset with the engine idle, expected 0x0000000b", data));
+
+  @(negedge clk);
+  rst_n = 0;
+  polls = 0;
+  do begin
+    read_status(data, "as the core enters reset");
+    polls++;
+  end while (data[1] && polls < 20);
+  check(!data[1], "CORE_READY never fell in a core reset");
+
+  held = 0;
+  repeat (3) begin
+    read_status(data, "in a core reset with the engine idle");
+    check(data[3:0] == IDLE,
+          $sformatf("STATUS reads 0x%08h in a core reset with the engine idle, expected 0x00000001 (COMMIT_READY 0)", data));
+    held++;
+  end
+  @(negedge clk);
+  rst_n = 1;
+
+  after = 0;
+  polls = 0;
+  do begin
+    read_status(data, "after a core reset, until CORE_READY");
+    if (!data[1]) begin
+      check(!data[3], $sformatf("STATUS reads 0x%08h after a core reset before CORE_READY, with COMMIT_READY set", data));
+      after++;
+    end
+    polls++;
+  end while (!data[1] && polls < STATUS_POLLS);
+  check(after > 0, "CORE_READY read 1 in the first read after the core reset ended");
+  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
+        $sformatf("STATUS reads 0x%08h once CORE_READY is back after a core reset, expected 0x0000000b", data));
+  $display("resets: STATUS read %0d times in a core reset and %0d times after it before CORE_READY, COMMIT_READY %b at the end",
+           held, after, data[3]);
+endtask
+
+// Core reset of four clk cycles between a read of COMMIT_READY and the commit. The core
+// still holds off commits after the reset, so the commit is not carried out.
+task automatic commit_after_core_reset(input int address);
+  logic [31:0] data;
+  logic [31:0] errors_read;
+  logic [31:0] address_read;
+
+  write_register(TWIDDLE_ADDRESS, 32'(address));
+  for (int i = 0; i < 4; i++) begin
+    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[address][32*i +: 32]);
+  end
+  read_status(data, "before a commit that a core reset meets");
+  check(data[3], $sformatf("STATUS reads 0x%08h before a commit that a core reset meets, expected COMMIT_READY", data));
+
+  @(negedge clk);
+  rst_n = 0;
+  wait_cycles(4);
+  @(negedge clk);
+  rst_n = 1;
+  write_register(TWIDDLE_COMMIT, 32'h1);
+  read_register(ERRORS, errors_read);
+  read_register(TWIDDLE_ADDRESS, address_read);
+  check(errors_read == CORE_IN_RESET && address_read == 32'(address),
+        $sformatf("commit after COMMIT_READY and a core reset gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d, expected CORE_IN_RESET and %0d",
+                  errors_read, address_read, address));
+  wait_status(CORE_READY, CORE_READY, "CORE_READY after a core reset before a commit");
+  write_register(ERRORS, CORE_IN_RESET);
+  expect_errors(0, "after clearing");
+endtask
+
+// ENGINE_ENABLE written 1 and then 0 within one status crossing, from an idle engine, with
+// or without a read of STATUS between. COMMIT_READY falls with the write of 1, while IDLE
+// still reads 1, and is IDLE and CORE_READY again from the write of 0 on. Once it has read
+// 1 over a few status crossings, a commit is accepted.
+task automatic commit_ready_enable_pulse(input bit read_between, input int address);
+  logic [31:0] data;
+  logic [31:0] errors_read;
+  logic [31:0] address_read;
+  int polls;
+
+  write_register(TWIDDLE_ADDRESS, 32'(address));
+  for (int i = 0; i < 4; i++) begin
+    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[address][32*i +: 32]);
+  end
+  read_status(data, "before an enable pulse");
+  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
+        $sformatf("STATUS reads 0x%08h before an enable pulse, expected 0x0000000b", data));
+
+  write_register(CONTROL, 1);
+  if (read_between) begin
+    read_status(data, "after ENGINE_ENABLE is written 1");
+    check(data[3:0] == (CORE_READY | IDLE),
+          $sformatf("STATUS reads 0x%08h after ENGINE_ENABLE is written 1, expected 0x00000003 (IDLE from the last status, COMMIT_READY 0)", data));
+  end
+  write_register(CONTROL, 0);
+
+  polls = 0;
+  do begin
+    read_status(data, "after ENGINE_ENABLE is written 1 and 0");
+    polls++;
+  end while (!data[3] && polls < 100);
+  wait_reg_cycles(8);
+  read_status(data, "after an enable pulse");
+  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
+        $sformatf("STATUS reads 0x%08h over the status crossings after an enable pulse, expected 0x0000000b", data));
+  $display("twiddle: enable pulse, %0s, COMMIT_READY back in read %0d", read_between ? "with a read between" : "back to back", polls);
+
+  write_register(TWIDDLE_COMMIT, 32'h1);
+  read_register(ERRORS, errors_read);
+  read_register(TWIDDLE_ADDRESS, address_read);
+  check(errors_read == 0 && address_read == 32'(address + 1),
+        $sformatf("commit after an enable pulse gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d, expected 0 and %0d",
+                  errors_read, address_read, address + 1));
+endtask
+
+// ENGINE_ENABLE written 1 between a read of COMMIT_READY and the commit. With an access
+// between the write and the commit the enable reaches the core first, and the commit is
+// refused. A commit right after the write can meet the enable in the same core cycle and is
+// then carried out, before the engine has started, so either outcome is taken there.
+task automatic commit_after_enable(input bit read_between, input int address);
+  logic [31:0] data;
+  logic [31:0] errors_read;
+  logic [31:0] address_read;
+  bit refused;
+
+  write_register(TWIDDLE_ADDRESS, 32'(address));
+  for (int i = 0; i < 4; i++) begin
+    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[address][32*i +: 32]);
+  end
+  read_status(data, "before a commit that an enable meets");
+  check(data[3], $sformatf("STATUS reads 0x%08h before a commit that an enable meets, expected COMMIT_READY", data));
+  write_register(CONTROL, 1);
+  if (read_between) begin
+    read_status(data, "between the enable and the commit");
+  end
+  write_register(TWIDDLE_COMMIT, 32'h1);
+  read_register(ERRORS, errors_read);
+  read_register(TWIDDLE_ADDRESS, address_read);
+  refused = errors_read == COMMIT_REFUSED && address_read == 32'(address);
+  $display("twiddle: commit %0s after the enable: ERRORS 0x%0h, TWIDDLE_ADDRESS %0d",
+           read_between ? "one access" : "right", errors_read, address_read);
+  if (read_between) begin
+    check(refused, $sformatf("commit one access after COMMIT_READY and an enable gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d, expected COMMIT_REFUSED and %0d",
+                             errors_read, address_read, address));
+  end else begin
+    check(refused || errors_read == 0 && address_read == 32'(address + 1),
+          $sformatf("commit right after COMMIT_READY and an enable gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d",
+                    errors_read, address_read));
+  end
+  disable_engine();
+  write_register(ERRORS, COMMIT_REFUSED);
+  expect_errors(0, "after clearing");
+endtask
+
+// After a disable, COMMIT_READY stays 0 while the engine drains and rises with IDLE
+task automatic expect_drain(input string what);
+  logic [31:0] data;
+  int draining;
+  int polls;
+  draining = 0;
+  polls = 0;
+  do begin
+    read_status(data, {"while the engine drains ", what});
+    if (!data[0]) begin
+      check(!data[3], $sformatf("STATUS reads 0x%08h while the engine drains %s, with COMMIT_READY set", data, what));
+      draining++;
+    end
+    polls++;
+  end while (!data[0] && polls < STATUS_POLLS);
+  if (!data[0]) begin
+    abort($sformatf("STATUS 0x%08h never showed IDLE %s", data, what));
+  end
+  check(draining > 1, $sformatf("the engine was idle within %0d reads %s", draining, what));
+  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
+        $sformatf("STATUS reads 0x%08h when IDLE rises %s, expected 0x0000000b", data, what));
+  $display("disable: STATUS read %0d times while the engine drained %s", draining, what);
+endtask
--- a/tb/unit/reg_port_faults.py
+++ b/tb/unit/reg_port_faults.py
@@ -21,8 +21,14 @@ faults = [
   ('core_sync', "if (descriptor_error && !(&descriptor_errors)) begin", "if (descriptor_error) begin", 'descriptor count wraps'),
   ('core_sync', "if (length_error && !(&length_errors)) begin", "if (length_error) begin", 'length count wraps'),
   ('reg_port', "error_set[ERROR_LENGTH] = status_captured && length_count_changed;", "error_set[ERROR_LENGTH] = status_captured && (length_count_changed || &status.length_errors);", 'bit set again at the limit'),
-  ('reg_port', "ADDRESS_STATUS: read_value[2:0] = {|errors, ", "ADDRESS_STATUS: read_value[2:0] = {1'b0, ", 'no STATUS.ERROR'),
+  ('reg_port', "ADDRESS_STATUS: read_value[3:0] = {commit_ready, |errors, ", "ADDRESS_STATUS: read_value[3:0] = {commit_ready, 1'b0, ", 'no STATUS.ERROR'),
   ('reg_port', "ADDRESS_INFO: read_value[7:0] = {REVISION, 4'(LANES)};", "ADDRESS_INFO: read_value[7:0] = {4'd0, 4'(LANES)};", 'REVISION 0'),
+  ('reg_port', "localparam logic [3:0] REVISION = 4'd2;", "localparam logic [3:0] REVISION = 4'd1;", 'REVISION 1'),
+  ('reg_port', "ADDRESS_STATUS: read_value[3:0] = {commit_ready, ", "ADDRESS_STATUS: read_value[3:0] = {1'b0, ", 'no STATUS.COMMIT_READY'),
+  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = status.idle && core_ready;", 'COMMIT_READY ignores ENGINE_ENABLE'),
+  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = core_ready && !engine_enable;", 'COMMIT_READY ignores IDLE'),
+  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = status.idle && status.ready && !engine_enable;", 'COMMIT_READY ignores the core reset'),
+  ('reg_port', "assign commit_ready = status.idle && core_ready && !engine_enable;", "assign commit_ready = (status.idle && core_ready || !counters_known) && !engine_enable;", 'COMMIT_READY before the first status'),
 ]
 selected = sys.argv[1:]
 missed = 0
--- a/tb/unit/reg_port_tb.sv
+++ b/tb/unit/reg_port_tb.sv
@@ -5,7 +5,7 @@ module reg_port_tb;
   import tx_ifft_pkg::*;
 
   localparam int LANES = 4;
-  localparam logic [31:0] INFO_VALUE = {24'h0, 4'd1, 4'(LANES)};
+  localparam logic [31:0] INFO_VALUE = {24'h0, 4'd2, 4'(LANES)};
   localparam int REG_PERIOD = 10000;
 
   // word offsets
@@ -228,6 +228,15 @@ module reg_port_tb;
     last_snapshot = config_snapshot;
   end
 
+  // snapshots that enable the engine
+  int  enable_snapshots = 0;
+  time enable_time = 0;
+
+  always @(posedge config_snapshot.engine_enable) begin
+    enable_snapshots++;
+    enable_time = $time;
+  end
+
   // reg_ack low in reset
   always @(negedge reg_clk) begin
     if (reg_clk_rst_n === 1'b0) begin
@@ -235,6 +244,21 @@ module reg_port_tb;
     end
   end
 
+  // every read of STATUS: COMMIT_READY is IDLE and CORE_READY with ENGINE_ENABLE at 0
+  logic status_read = 1'b0;
+
+  always @(posedge reg_clk) begin
+    status_read <= reg_req && !reg_we && reg_addr[11:2] == STATUS[11:2];
+  end
+
+  always @(negedge reg_clk) begin
+    if (reg_ack === 1'b1 && status_read) begin
+      check(reg_rdata[3] === (reg_rdata[0] && reg_rdata[1] && !registers.engine_enable),
+            $sformatf("STATUS %h has COMMIT_READY %b with ENGINE_ENABLE %b", reg_rdata, reg_rdata[3],
+                      registers.engine_enable));
+    end
+  end
+
   // register master
   int last_cycles;
   int longest_local = 0;
@@ -297,6 +321,28 @@ module reg_port_tb;
     check(data === expected, $sformatf("read %h gave %h, expected %h", address, data, expected));
   endtask
 
+  // An access at the port's fastest, raised at this falling edge, two cycles after the last
+  task automatic quick_access(input logic we, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] rdata);
+    if (we && address == CONTROL) begin
+      registers.engine_enable = data[0];
+      allowed.push_back(registers);
+    end
+    reg_req = 1'b1;
+    reg_we = we;
+    reg_addr = address;
+    reg_wdata = data;
+    last_cycles = 0;
+    do begin
+      @(negedge reg_clk);
+      last_cycles++;
+    end while (reg_ack !== 1'b1 && last_cycles < 20);
+    check(reg_ack === 1'b1, $sformatf("no ack for address %h", address));
+    rdata = reg_rdata;
+    reg_req = 1'b0;
+    @(negedge reg_clk);
+  endtask
+
   // commit with its outcome
   task automatic commit(output int cycles);
     logic [31:0] unused;
@@ -367,7 +413,7 @@ module reg_port_tb;
     end
     expect_register(TWIDDLE_COMMIT, 32'h0);
     wait_settled();
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
     expect_register(DESCRIPTOR_COUNT, 32'h0);
     expect_register(LENGTH_COUNT, 32'h0);
     check(config_valid === 1'b1, "no snapshot after reset");
@@ -411,7 +457,7 @@ module reg_port_tb;
     wait_settled();
     expect_register(DESCRIPTOR_COUNT, 32'h0);
     expect_register(LENGTH_COUNT, 32'h0);
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
 
     // unmapped addresses read 0 and are acknowledged
     foreach (unmapped[i]) begin
@@ -457,15 +503,15 @@ module reg_port_tb;
     expect_register(DESCRIPTOR_COUNT, 32'd3);
     expect_register(LENGTH_COUNT, 32'd5);
     expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
-    expect_register(STATUS, 32'h7);
+    expect_register(STATUS, 32'hF);
     write_register(ERRORS, 32'h0);
     expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
     write_register(ERRORS, 32'(ERROR_DESCRIPTOR));
     expect_register(ERRORS, 32'(ERROR_LENGTH));
-    expect_register(STATUS, 32'h7);
+    expect_register(STATUS, 32'hF);
     write_register(ERRORS, 32'hFFFF_FFFF);
     expect_register(ERRORS, 32'h0);
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
     wait_settled();
     expect_register(ERRORS, 32'h0);
     pulse_errors(0, 1);
@@ -504,14 +550,14 @@ module reg_port_tb;
       summation_busy = i == 2;
       egress_busy = i == 3;
       wait_settled();
-      expect_register(STATUS, i == 4 ? 32'h3 : 32'h2);
+      expect_register(STATUS, i == 4 ? 32'hB : 32'h2);
     end
     write_register(CONTROL, 32'h1);
     wait_settled();
     expect_register(STATUS, 32'h2);
     write_register(CONTROL, 32'h0);
     wait_settled();
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
 
     // Both counters stop at 0xFFFF. The error that reaches it sets the bit once,
     // and later ones leave a cleared bit clear.
@@ -522,20 +568,20 @@ module reg_port_tb;
     expect_register(DESCRIPTOR_COUNT, 32'hFFFE);
     expect_register(LENGTH_COUNT, 32'hFFFE);
     write_register(ERRORS, 32'hF);
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
     pulse_errors(1, 1);
     wait_settled();
     expect_register(DESCRIPTOR_COUNT, 32'hFFFF);
     expect_register(LENGTH_COUNT, 32'hFFFF);
     expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
-    expect_register(STATUS, 32'h7);
+    expect_register(STATUS, 32'hF);
     write_register(ERRORS, 32'hF);
     pulse_errors(3, 2);
     wait_settled();
     expect_register(DESCRIPTOR_COUNT, 32'hFFFF);
     expect_register(LENGTH_COUNT, 32'hFFFF);
     expect_register(ERRORS, 32'h0);
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
     wait_settled();
     expect_register(ERRORS, 32'h0);
     write_register(ERRORS, 32'hF);
@@ -643,7 +689,7 @@ module reg_port_tb;
     expect_register(ERRORS, 32'h0);
     write_register(CONTROL, 32'h0);
     wait_settled();
-    expect_register(STATUS, 32'h3);
+    expect_register(STATUS, 32'hB);
 
     // an error right after the reset is not lost in the first status
     fork
@@ -826,7 +872,7 @@ module reg_port_tb;
       wait_settled();
       check(config_snapshot == RESET_CONFIG, "snapshot did not take the reset values");
       expect_register(ERRORS, 32'h0);
-      expect_register(STATUS, 32'h3);
+      expect_register(STATUS, 32'hB);
     end
   endtask
 
@@ -835,7 +881,7 @@ module reg_port_tb;
     logic [31:0] value;
     int          cycles;
 
-    for (int round = 0; round < 3; round++) begin
+    for (int round = 0; round < 4; round++) begin
       write_register(STREAM0, 32'h3E);
       wait_settled();
       @(negedge reg_clk);
@@ -852,6 +898,12 @@ module reg_port_tb;
           expect_register(CONTROL, 32'h1);
           write_register(CONTROL, 32'h0);
         end
+        // before the first status has crossed, and once it has
+        3: begin
+          expect_register(STATUS, 32'h0);
+          wait_settled();
+          expect_register(STATUS, 32'hB);
+        end
         default: begin
           commit(cycles);
           read_register(ERRORS, value);
@@ -863,6 +915,117 @@ module reg_port_tb;
     end
   endtask
 
+  // STATUS.COMMIT_READY at its limits
+  task automatic test_commit_ready;
+    logic [31:0]  value;
+    logic [127:0] word;
+    int           cycles;
+    int           writes;
+    int           polls;
+    int           snapshots;
+    int           taken = 0;
+    int           refused = 0;
+    int           accepted = 0;
+
+    // ENGINE_ENABLE clears it at once, while IDLE still reads 1 from the last status
+    expect_register(STATUS, 32'hB);
+    write_register(CONTROL, 32'h1);
+    expect_register(STATUS, 32'h3);
+    wait_settled();
+    expect_register(STATUS, 32'h2);
+    write_register(CONTROL, 32'h0);
+    expect_register(STATUS, 32'h2);
+    wait_settled();
+    expect_register(STATUS, 32'hB);
+
+    // ENGINE_ENABLE written 1 and then 0 within one status crossing, at each phase of the
+    // configuration handshake. The core may or may not take the 1; either way the bit is back
+    // with IDLE, and a commit after it is accepted.
+    for (int round = 0; round < 12; round++) begin
+      word = random_word();
+      stage_word(8'(100 + round), word);
+      @(config_request);
+      wait_reg(1 + round % 3);
+      snapshots = enable_snapshots;
+      quick_access(1'b1, CONTROL, 32'h1, value);
+      if (round >= 6) begin
+        quick_access(1'b0, STATUS, 32'h0, value);
+        check(value === 32'h3, $sformatf("STATUS %h right after ENGINE_ENABLE is written 1", value));
+      end
+      quick_access(1'b1, CONTROL, 32'h0, value);
+      polls = 0;
+      do begin
+        read_register(STATUS, value);
+        polls++;
+      end while (value !== 32'hB && polls < 20);
+      check(value === 32'hB, $sformatf("STATUS %h after an enable pulse", value));
+      wait_settled();
+      expect_register(STATUS, 32'hB);
+      taken += enable_snapshots != snapshots;
+      writes = table_writes;
+      commit(cycles);
+      check(table_writes == writes + 1 && table_words[100 + round] === word, "commit after an enable pulse");
+      expect_register(ERRORS, 32'h0);
+    end
+    $display("enable pulses: %0d of 12 taken by the core", taken);
+    check(taken > 0 && taken < 12, $sformatf("the core took %0d of 12 enable pulses", taken));
+
+    // ENGINE_ENABLE written 1 between the read and the commit. With an access between the
+    // write and the commit the enable has reached the core first, and the commit is refused.
+    // A commit raised right after the write can meet the enable in the same core cycle and is
+    // then carried out, before the engine has started.
+    for (int round = 0; round < 12; round++) begin
+      word = random_word();
+      stage_word(8'd120, word);
+      expect_register(STATUS, 32'hB);
+      @(config_request);
+      wait_reg(1 + round % 3);
+      writes = table_writes;
+      quick_access(1'b1, CONTROL, 32'h1, value);
+      if (round >= 6) begin
+        quick_access(1'b0, CONTROL, 32'h0, value);
+      end
+      quick_access(1'b1, TWIDDLE_COMMIT, 32'h1, value);
+      read_register(ERRORS, value);
+      if (value == 32'(ERROR_COMMIT_REFUSED)) begin
+        refused++;
+        check(table_writes == writes, "commit refused after an enable wrote a word");
+        expect_register(TWIDDLE_ADDRESS, 32'd120);
+      end else begin
+        accepted++;
+        check(round < 6, "commit accepted with an access between the enable and the commit");
+        check(value == 0 && table_writes == writes + 1 && table_words[120] === word,
+              $sformatf("commit after an enable gave errors %h", value));
+        check(last_write_time < enable_time + 2 * 889, "commit accepted after the enable had reached the core");
+        expect_register(TWIDDLE_ADDRESS, 32'd121);
+      end
+      write_register(CONTROL, 32'h0);
+      wait_settled();
+      write_register(ERRORS, 32'hF);
+      expect_register(STATUS, 32'hB);
+    end
+    $display("commit after an enable: %0d refused, %0d accepted", refused, accepted);
+    check(accepted > 0 && refused > 6, $sformatf("commits after an enable: %0d refused, %0d accepted", refused, accepted));
+
+    // Core reset with the engine idle: IDLE from the last status, CORE_READY and the bit 0,
+    // until CORE_READY is back
+    rst_n = 1'b0;
+    wait_reg(4);
+    for (int i = 0; i < 4; i++) begin
+      expect_register(STATUS, 32'h1);
+    end
+    rst_n = 1'b1;
+    polls = 0;
+    do begin
+      read_register(STATUS, value);
+      check(value === 32'h1 || value === 32'hB, $sformatf("STATUS %h after a core reset with the engine idle", value));
+      polls++;
+    end while (value !== 32'hB && polls < 40);
+    check(polls > 1, "CORE_READY in the first read after a core reset");
+    wait_settled();
+    expect_register(STATUS, 32'hB);
+  endtask
+
   // watchdog
   initial begin
     #(200_000_000);
@@ -882,6 +1045,7 @@ module reg_port_tb;
     test_status();
     test_commit();
     test_core_reset();
+    test_commit_ready();
     test_commit_core_reset_sweep();
     test_register_reset_sweep();
     test_register_reset_first_cycle();
