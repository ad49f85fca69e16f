// Runs of the tx_ifft testbench, included in the harness

localparam int QUIET = 40000;
localparam int COMPARE_EXACT = 0;
localparam int COMPARE_TOLERANT = 2;

// Queue pieces, let the deframer run and wait for all their bursts
task automatic play(input string pieces [$]);
  int packet;
  int entry;
  int bursts;
  int total;
  total = dfe.bursts_done;
  foreach (pieces[i]) begin
    queue(pieces[i], packet, entry, bursts);
    total += bursts;
  end
  release_all();
  wait_bursts(total, QUIET);
endtask

// One measured piece: cycles from its first accepted beat to the end of a burst
task automatic measure(input string piece, input int burst, output longint cycles);
  int packet;
  int entry;
  int bursts;
  int base;
  base = dfe.bursts_done;
  queue(piece, packet, entry, bursts);
  release_all();
  wait_bursts(base + bursts, QUIET);
  cycles = dfe.burst_end_cycle[base + burst - 1] - deframer.packet_cycle[packet] + 1;
endtask

// Workload: 12 transforms, then a 15 kHz and a 30 kHz MBSFN window, each from an
// idle engine with every beat offered and the DFE always ready
task automatic run_workload();
  longint transform_span;
  longint window15;
  longint window30;
  longint symbol_cycles;
  realtime traffic_start;

  watchdog_cycles = 400000;
  start("streams_mixed");
  traffic_start = $realtime;

  measure("groups15", 6, transform_span);
  measure("window15", 8, window15);
  measure("window30", 8, window30);
  check_all_taken();
  expect_counters(0, 0);

  symbol_cycles = window15 > window30 ? window15 : window30;
  $display("workload: 12 transforms in %0d cycles, 15 kHz window %0d, 30 kHz window %0d",
           transform_span, window15, window30);
  $display("FIGURE lanes %0d", lanes);
  $display("FIGURE transform_cycles %0d", (transform_span + 11) / 12);
  $display("FIGURE symbol_cycles %0d", symbol_cycles);
  $display("FIGURE traffic_start_ns %0d", longint'(traffic_start));
  $display("FIGURE traffic_end_ns %0d", longint'($realtime));
endtask

// CRS zeroing: two sets of stream registers over normal and MBSFN windows
task automatic run_crs();
  int packet;
  watchdog_cycles = 600000;
  start("streams_crs_a");
  play('{"crs_a_normal0", "crs_a_normal11", "crs_a_normal8", "crs_a_mbsfn0", "crs_a_mbsfn1"});

  disable_engine();
  set_streams("streams_crs_b");
  enable_engine();
  send("flush", packet);
  play('{"crs_b_normal7", "crs_b_normal4"});
  check_all_taken();
  expect_counters(0, 0);
endtask

// Absent LTE and NR parts at both numerologies
task automatic run_absent();
  watchdog_cycles = 250000;
  start("streams_mixed");
  play('{"absent_mbsfn5", "absent_normal2"});
  check_all_taken();
  expect_counters(0, 0);
endtask

// Frame grants in a 30 kHz window. Stream 2 is held back until stream 1's burst
// has begun, so its NR1 part asks for a half while that burst reads NR1 data from
// one half of a frame and the other frame is free.
task automatic run_frames();
  int packet;
  int entry;
  int bursts;
  int rest;
  int base;
  int waited;

  watchdog_cycles = 250000;
  start("streams_mixed");
  play('{"frames_lead"});

  base = dfe.bursts_done;
  queue("frames_held", packet, entry, bursts);
  release_all();
  waited = 0;
  while (dfe.bursts_done == base && dfe.open_beats == 0) begin
    @(posedge clk);
    waited++;
    if (waited > QUIET) begin
      abort("stream 1's burst never began");
    end
  end
  check(dfe.bursts_done == base, "stream 1's burst ended before stream 2 was sent");

  queue("frames_rest", packet, entry, rest);
  release_all();
  wait_bursts(base + bursts + rest, QUIET);
  check_all_taken();
  expect_counters(0, 0);
endtask

// DFE backpressure and deframer gaps, drawn from the seed
task automatic run_backpressure();
  watchdog_cycles = 500000;
  regs.hold_longest = 3;
  start("streams_mixed");
  dfe.ready_percent = 40 + (seed * 17) % 41;
  deframer.gap_percent = 5 + (seed * 7) % 21;
  $display("backpressure: DFE ready %0d%%, deframer gaps %0d%%", dfe.ready_percent,
           deframer.gap_percent);
  play('{"window15", "window30"});
  check_all_taken();
  expect_counters(0, 0);
endtask

// DFE stalls of up to 6,000 cycles, longer than a group, with random readiness
// between them, over a window whose groups mix both numerologies
task automatic run_stalls();
  watchdog_cycles = 600000;
  start("streams_mixed");
  dfe.stall_longest = 6000;
  dfe.ready_percent = 70;
  deframer.gap_percent = 10;
  play('{"window30", "numerology_mixed", "absent_all", "absent_mbsfn5", "absent_normal2"});
  check_all_taken();
  expect_counters(0, 0);
endtask

// Errors: each faulty window is followed by a clean one, all bit-exact
task automatic run_errors();
  localparam int PIECES = 10;
  string packets [PIECES];
  string bursts [PIECES];
  logic [31:0] counts [PIECES];
  int packet;
  int entry;
  int base;
  int descriptor_errors;
  int length_errors;
  int previous_descriptor;
  int previous_length;
  logic [31:0] flags;

  watchdog_cycles = 800000;
  packets = '{"errors_dropped", "errors_window", "errors_cut", "errors_window",
              "errors_malformed", "errors_window", "errors_lost", "errors_window",
              "errors_tail", "errors_window"};
  bursts = packets;
  bursts[PIECES - 1] = "errors_window_after_tail";
  for (int k = 0; k < PIECES; k++) begin
    counts[k] = 'x;
  end
  $readmemh({CASES, "errors_counts.hex"}, counts);
  start("streams_errors");
  previous_descriptor = 0;
  previous_length = 0;

  for (int k = 0; k < PIECES; k++) begin
    if ($isunknown(counts[k])) begin
      abort($sformatf("error count %0d missing", k));
    end
    base = dfe.bursts_done;
    expect_bursts(bursts[k], entry);
    send(packets[k], packet);
    release_all();
    wait_bursts(base + dfe.bursts_from(entry), QUIET);
    wait_packets(deframer.count, QUIET);

    // The deframer has stopped at the end of the piece, so the counts are final
    descriptor_errors = int'(counts[k][31:16]);
    length_errors = int'(counts[k][15:0]);
    expect_counters(descriptor_errors, length_errors);
    read_register(ERRORS, flags);
    check(flags[0] == (descriptor_errors != previous_descriptor),
          $sformatf("ERRORS.DESCRIPTOR is %b after %s", flags[0], packets[k]));
    check(flags[1] == (length_errors != previous_length),
          $sformatf("ERRORS.LENGTH is %b after %s", flags[1], packets[k]));
    check(flags[3:2] == 0, $sformatf("ERRORS reads 0x%08h after %s", flags, packets[k]));
    expect_errors(flags, {"after ", packets[k]});
    write_register(ERRORS, DESCRIPTOR_ERROR | LENGTH_ERROR);
    expect_errors(0, "after clearing");
    previous_descriptor = descriptor_errors;
    previous_length = length_errors;
  end
  check_all_taken();
endtask

// Register reset with a write raised while it is asserted. The port may still
// acknowledge in the first two cycles, so the request is raised after them.
task automatic register_reset();
  @(negedge reg_clk);
  reg_rst_n = 0;
  fork
    begin
      wait_reg_cycles(4);
      write_register(STREAM0 + 12'h8, 32'h2b);
    end
    begin
      wait_reg_cycles(8);
      reg_rst_n = 1;
    end
  join
endtask

// Reset values, and the write raised during the reset
task automatic check_reset_values();
  expect_register(CONTROL, 32'hffff_ffff, 0, "CONTROL after the register reset");
  for (int i = 0; i < 8; i++) begin
    expect_register(STREAM0 + 12'(4 * i), 32'hffff_ffff, i == 2 ? 32'h2b : STREAM_RESET,
                    $sformatf("STREAM%0d after the register reset", i));
  end
  expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 0, "TWIDDLE_ADDRESS after the register reset");
  expect_errors(0, "after the register reset");
  expect_counters(0, 0);
  read_lanes();
endtask

// Core reset, then register reset, each alone in mid-traffic
task automatic run_resets();
  int packet;
  int entry;
  int bursts;
  int base;
  int done_before;
  logic [31:0] data;
  logic [31:0] ending_address;
  string ending;
  int ready_cycles;

  watchdog_cycles = 500000;
  start("streams_mixed");

  // Core reset inside the third group's LTE packet
  base = dfe.bursts_done;
  queue("window15", packet, entry, bursts);
  release_all();
  while (deframer.packet_index < packet + 4 || deframer.beat_index < 100) begin
    @(posedge clk);
  end
  @(negedge clk);
  rst_n = 0;
  done_before = dfe.bursts_done - base;
  check(done_before < bursts, "the window ended before the core reset");
  $display("resets: core reset after %0d bursts, with %0d beats of a burst open", done_before,
           dfe.open_beats);

  // A commit while the core is in reset is not carried out
  wait_reg_cycles(5);
  commit_twiddle(7, '1);
  expect_errors(CORE_IN_RESET, "after a commit in reset");
  expect_register(TWIDDLE_ADDRESS, 32'hff, 7, "TWIDDLE_ADDRESS after a commit in reset");
  wait_reg_cycles(10);

  // Register access and stream beat in the first cycle after the reset
  @(negedge clk);
  rst_n = 1;
  check(deframer.tvalid === 1'b1, "no stream beat offered as the core reset ends");
  read_status(data, "in the first cycle after the core reset");
  check(dfe.dropped_bursts <= 1, "more than one open burst at the core reset");

  // The next full window is bit-exact; the rest of the cut one is consumed without effect
  queue("window15", packet, entry, bursts);
  dfe.expect_from(entry);
  release_all();
  wait_bursts(base + done_before + bursts, QUIET);
  check(dfe.pointer == dfe.count, "bursts after the core reset do not match the next window");
  wait_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
  expect_counters(0, 0);
  write_register(ERRORS, CORE_IN_RESET);
  expect_errors(0, "after clearing");

  // Register reset while the engine works and the deframer has stopped after
  // a group's LTE packet. The reset values reach the core while the ingress
  // waits between packets, so that group closes with NR as zero.
  base = dfe.bursts_done;
  queue("disable_head", packet, entry, bursts);
  release_all();
  wait_packets(deframer.count, QUIET);
  $display("resets: register reset with %0d of %0d bursts sent", dfe.bursts_done - base, bursts);
  register_reset();
  wait_status(IDLE, IDLE, "IDLE after the register reset");
  wait_bursts(base + bursts, QUIET);
  send("disable_tail", packet);
  release_all();
  wait_packets(deframer.count, QUIET);
  wait_cycles(2000);
  check(dfe.bursts_done == base + bursts, "a burst came after the engine stopped");
  check_reset_values();
  set_streams("streams_mixed");
  enable_engine();
  send("flush", packet);

  // Register reset after two bursts of a running window. The open group may
  // close with missing parts, so the last burst before the stop is checked for
  // framing only and every earlier one for content.
  base = dfe.bursts_done;
  queue("window15", packet, entry, bursts);
  dfe.mode = COMPARE_TOLERANT;
  release_all();
  wait_bursts(base + 2, QUIET);
  register_reset();
  wait_status(IDLE, IDLE, "IDLE after the register reset");
  wait_packets(deframer.count, QUIET);
  wait_cycles(2000);
  done_before = dfe.bursts_done - base;
  ending = dfe.burst_differs[base + done_before - 1] ? "closed early" : "whole";
  $display("resets: the engine stopped after %0d bursts, the last %s", done_before, ending);
  check(done_before >= 2 && done_before <= bursts,
        $sformatf("%0d bursts of the window before the stop", done_before));
  for (int j = 0; j < done_before - 1; j++) begin
    check(!dfe.burst_differs[base + j], $sformatf("burst %0d before the stop differs", j));
  end
  check(dfe.open_beats == 0, "a burst is open after the stop");
  dfe.mode = COMPARE_EXACT;
  check_reset_values();

  // The core enters reset during an accepted commit. The word is the table's
  // own, so the table is right whether or not it was written, and the
  // address must not advance when the commit ends in CORE_IN_RESET.
  write_register(TWIDDLE_ADDRESS, 9);
  for (int i = 0; i < 4; i++) begin
    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[9][32*i +: 32]);
  end
  fork
    write_register(TWIDDLE_COMMIT, 32'h1);
    begin
      wait_reg_cycles(2);
      @(negedge clk);
      rst_n = 0;
    end
  join
  wait_reg_cycles(10);
  @(negedge clk);
  rst_n = 1;
  read_register(ERRORS, data);
  read_register(TWIDDLE_ADDRESS, ending_address);
  $display("resets: commit cut by a core reset ends with ERRORS 0x%0h, TWIDDLE_ADDRESS %0d",
           data, ending_address);
  check(data[3:0] == CORE_IN_RESET[3:0] && ending_address == 9
        || data[3:0] == 0 && ending_address == 10, "commit cut by a core reset");
  write_register(ERRORS, CORE_IN_RESET);
  wait_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
  expect_errors(0, "after clearing");
  commit_ready_core_reset();
  commit_after_core_reset(11);

  // Back to work with the same table: a bit-exact window
  set_streams("streams_mixed");
  enable_engine();
  send("flush", packet);
  base = dfe.bursts_done;
  queue("window15", packet, entry, bursts);
  dfe.expect_from(entry);
  release_all();
  wait_bursts(base + bursts, QUIET);
  check_all_taken();
  expect_counters(0, 0);

  // Both domains in reset, the core released first, with a beat offered. No
  // snapshot can cross while the register port is held, so s_axis_tready must
  // stay low until its reset ends.
  send("flush", packet);
  @(negedge reg_clk);
  reg_rst_n = 0;
  @(negedge clk);
  rst_n = 0;
  wait_reg_cycles(4);
  @(negedge clk);
  rst_n = 1;
  release_all();
  ready_cycles = 0;
  repeat (200) begin
    @(posedge clk);
    if (s_axis_tready !== 1'b0) begin
      ready_cycles++;
    end
  end
  check(ready_cycles == 0,
        $sformatf("s_axis_tready high in %0d of 200 cycles after a core reset, with no snapshot", ready_cycles));
  @(negedge reg_clk);
  reg_rst_n = 1;
  wait_status(CORE_READY | IDLE, CORE_READY | IDLE, "CORE_READY and IDLE after both resets");

  // The engine starts from the register reset values: a window after the enable
  set_streams("streams_mixed");
  enable_engine();
  send("flush", packet);
  base = dfe.bursts_done;
  queue("absent_all", packet, entry, bursts);
  release_all();
  wait_bursts(base + bursts, QUIET);
  check_all_taken();
  expect_counters(0, 0);

  // Core resets of 4 to 8 cycles, the least that the specification allows and
  // up to the pass pipeline's length, in the first transform's passes. The
  // reads in flight are dropped with the reset, no assertion fires, and the
  // next full piece is bit-exact.
  for (int hold = 4; hold <= 8; hold++) begin
    send("groups15", packet);
    release_all();
    while (deframer.packet_index < packet + 1) begin
      @(posedge clk);
    end
    wait_cycles(150 * hold);
    @(negedge clk);
    rst_n = 0;
    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    wait_packets(deframer.count, QUIET);
  end
  $display("resets: five short core resets in the passes, held 4 to 8 cycles");
  wait_status(CORE_READY, CORE_READY, "CORE_READY after the short core resets");
  base = dfe.bursts_done;
  queue("groups15", packet, entry, bursts);
  dfe.expect_from(entry);
  release_all();
  wait_bursts(base + bursts, QUIET);
  check_all_taken();
  expect_counters(0, 0);
endtask

// Twiddle commits: refused while the engine runs, accepted when idle
task automatic run_twiddle();
  int packet;
  int entry;
  int bursts;
  int base;
  logic [127:0] changed [1];
  logic [31:0] data;

  watchdog_cycles = 350000;
  changed[0] = 'x;
  $readmemh({CASES, "twiddle_changed.hex"}, changed);
  if ($isunknown(changed[0])) begin
    abort("twiddle_changed.hex missing");
  end
  start("streams_twiddle");

  // Refused while running; later transforms still use the old word
  base = dfe.bursts_done;
  queue("twiddle_window", packet, entry, bursts);
  release_all();
  wait_bursts(base + 1, QUIET);
  commit_twiddle(5, changed[0]);
  expect_errors(COMMIT_REFUSED, "after a commit while running");
  expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 5, "TWIDDLE_ADDRESS after a refused commit");
  wait_bursts(base + bursts, QUIET);
  write_register(ERRORS, COMMIT_REFUSED);
  expect_errors(0, "after clearing");

  // Accepted when idle; the changed word shows in every later transform
  disable_engine();
  write_register(TWIDDLE_COMMIT, 32'h1);
  expect_register(ERRORS, 32'hf, 0, "ERRORS after a commit while idle");
  expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 6, "TWIDDLE_ADDRESS after an accepted commit");
  for (int i = 0; i < 4; i++) begin
    expect_register(TWIDDLE_DATA0 + 12'(4 * i), 32'hffff_ffff, changed[0][32*i +: 32],
                    $sformatf("TWIDDLE_DATA%0d", i));
  end
  expect_register(TWIDDLE_COMMIT, 32'hffff_ffff, 0, "TWIDDLE_COMMIT");
  enable_engine();
  send("flush", packet);
  base = dfe.bursts_done;
  expect_bursts("twiddle_window_changed", entry);
  bursts = dfe.bursts_from(entry);
  send("twiddle_window", packet);
  release_all();
  wait_bursts(base + bursts, QUIET);

  // The standard word back
  disable_engine();
  commit_twiddle(5, twiddles[5]);
  expect_register(ERRORS, 32'hf, 0, "ERRORS after restoring the word");
  enable_engine();
  send("flush", packet);
  play('{"twiddle_window"});
  check_all_taken();

  // COMMIT_READY at the enable's limits, from an idle engine
  disable_engine();
  commit_ready_enable_pulse(0, 20);
  commit_ready_enable_pulse(1, 21);
  commit_after_enable(1, 22);
  commit_after_enable(0, 23);
endtask

// Engine disable with the deframer stopped inside a group
task automatic run_disable();
  int packet;
  int entry;
  int bursts;
  int base;
  int tail;

  watchdog_cycles = 450000;
  start("streams_mixed");

  // Two whole groups and the third group's LTE packet
  base = dfe.bursts_done;
  queue("disable_head", packet, entry, bursts);
  release_all();
  wait_bursts(base + bursts - 1, QUIET);
  wait_packets(deframer.count, QUIET);
  wait_cycles(1000);
  check(dfe.bursts_done == base + bursts - 1, "the open group sent its burst before the disable");

  // The open group closes, its burst is sent and IDLE rises
  write_register(CONTROL, 0);
  fork
    wait_bursts(base + bursts, QUIET);
    expect_drain("after the disable inside a group");
  join

  // The rest of the window is taken and dropped
  send("disable_tail", tail);
  release_all();
  wait_packets(deframer.count, QUIET);
  wait_cycles(2000);
  check(dfe.bursts_done == base + bursts, "a burst came while the engine was disabled");
  expect_counters(0, 0);

  // Enabled again, a bit-exact window
  enable_engine();
  send("flush", packet);
  play('{"window15"});

  // Disable in the middle of the packet that the ingress drops after an enable
  disable_engine();
  enable_engine();
  send("disable_dropped", packet);
  release_all();
  while (deframer.beat_index < 100) begin
    @(posedge clk);
  end
  deframer.stop_at = packet;
  write_register(CONTROL, 0);
  wait_status(IDLE, IDLE, "IDLE with a dropped packet open");
  release_all();
  wait_packets(deframer.count, QUIET);
  enable_engine();
  send("flush", packet);
  play('{"groups15"});

  // Disable while the ingress waits for a window to start, inside a packet
  // that it consumes without effect
  disable_engine();
  enable_engine();
  send("disable_waiting", packet);
  release_all();
  while (deframer.packet_index < packet + 2 || deframer.beat_index < 100) begin
    @(posedge clk);
  end
  deframer.stop_at = packet + 2;
  write_register(CONTROL, 0);
  wait_status(IDLE, IDLE, "IDLE while waiting for a window");
  release_all();
  wait_packets(deframer.count, QUIET);
  enable_engine();
  send("flush", packet);
  play('{"groups15"});
  check(dfe.bursts_done == base + bursts + 24, "bursts while no window was open");
  check_all_taken();
  expect_counters(0, 0);

  // Disable with the deframer stopped inside a packet of an open group, 40
  // beats into the third group's NR packet. The open group closes, its burst
  // is sent, IDLE rises and nothing is counted. The part that was cut is
  // checked for framing only. The rest of the window is then taken and
  // dropped, and the engine works again after an enable.
  disable_engine();
  enable_engine();
  send("flush", packet);
  base = dfe.bursts_done;
  queue("disable_head", packet, entry, bursts);
  send("disable_tail", tail);
  release_all();
  while (deframer.packet_index < tail || deframer.beat_index < 40) begin
    @(posedge clk);
  end
  deframer.stop_at = tail;
  wait_bursts(base + bursts - 1, QUIET);
  wait_cycles(1000);
  check(dfe.bursts_done == base + bursts - 1, "the open group sent its burst before the disable");
  dfe.mode = COMPARE_TOLERANT;
  write_register(CONTROL, 0);
  wait_status(IDLE, IDLE, "IDLE after a disable with the deframer stopped inside a packet");
  wait_bursts(base + bursts, QUIET);
  dfe.mode = COMPARE_EXACT;
  for (int j = 0; j < bursts - 1; j++) begin
    check(!dfe.burst_differs[base + j], $sformatf("burst %0d before the disable differs", j));
  end
  check(dfe.open_beats == 0, "a burst is open after the disable");
  release_all();
  wait_packets(deframer.count, QUIET);
  wait_cycles(2000);
  check(dfe.bursts_done == base + bursts, "a burst came while the engine was disabled");
  expect_counters(0, 0);
  enable_engine();
  send("flush", packet);
  play('{"groups15"});
  check_all_taken();
  expect_counters(0, 0);
endtask


// Error counters at their limit. One-beat malformed packets, two cycles each at
// the ingress, take DESCRIPTOR_COUNT to 0xFFFF and past it.
localparam int COUNT_LIMIT = 65535;
localparam logic [255:0] MALFORMED = 256'h59;  // stream 1, part 3, absent

task automatic send_malformed(input int total);
  int left;
  int chunk;
  left = total;
  while (left > 0) begin
    chunk = left < deframer.DEPTH ? left : deframer.DEPTH;
    deframer.restart();
    repeat (chunk) begin
      deframer.append_descriptor(MALFORMED);
    end
    release_all();
    wait_packets(deframer.count, 4 * chunk + 1000);
    deframer.restart();
    left -= chunk;
  end

  // Each error counts within a few cycles of its packet. The wait lets its status
  // cross before a read that expects an unchanged count, which would otherwise
  // pass on the status from before it.
  wait_reg_cycles(20);
endtask

// ERRORS and STATUS.ERROR over many status crossings, which come every 3 to 4 reg_clk cycles
task automatic expect_errors_held(input logic [31:0] value, input string what);
  repeat (8) begin
    expect_errors(value, what);
  end
endtask

// The ingress tracks windows again after a window of absent parts
task automatic resume_tracking();
  int packet;
  set_streams("streams_mixed");
  enable_engine();
  send("flush", packet);
  play('{"absent_all"});
endtask

task automatic run_saturation();
  int packet;
  logic [31:0] status;
  watchdog_cycles = 600000;
  start("streams_mixed");
  play('{"absent_all"});
  expect_counters(0, 0);

  // The last error below the limit, then the one that reaches it
  send_malformed(COUNT_LIMIT - 1);
  $display("saturation: %0d malformed packets sent by cycle %0d", COUNT_LIMIT - 1, cycle);
  expect_counters(COUNT_LIMIT - 1, 0);
  expect_errors(DESCRIPTOR_ERROR, "at 0xFFFE");
  write_register(ERRORS, DESCRIPTOR_ERROR);
  expect_errors(0, "cleared at 0xFFFE");
  send_malformed(1);
  expect_counters(COUNT_LIMIT, 0);
  expect_errors(DESCRIPTOR_ERROR, "after the error that reaches 0xFFFF");

  // Cleared at the limit, the bit stays clear through the errors after it
  write_register(ERRORS, DESCRIPTOR_ERROR);
  expect_errors_held(0, "cleared at 0xFFFF");
  send_malformed(1);
  expect_counters(COUNT_LIMIT, 0);
  expect_errors_held(0, "after the error past 0xFFFF");
  send_malformed(300);
  expect_counters(COUNT_LIMIT, 0);
  expect_errors_held(0, "after 300 errors past 0xFFFF");
  check_all_taken();

  // A register reset keeps the count. The first status after it only gives the
  // baseline, and later errors leave the count and ERRORS as they are.
  $display("saturation: register reset at cycle %0d, deframer at %0d of %0d", cycle, deframer.packet_index, deframer.count);
  register_reset_status();
  expect_counters(COUNT_LIMIT, 0);
  expect_errors_held(0, "after a register reset at 0xFFFF");
  wait_status(IDLE, IDLE, "IDLE after the register reset");
  read_status(status, "after the register reset");
  check(status[3:0] == (COMMIT_READY | CORE_READY | IDLE),
        $sformatf("STATUS reads 0x%08h once IDLE is back after the register reset, expected 0x0000000b", status));
  resume_tracking();
  send_malformed(5);
  expect_counters(COUNT_LIMIT, 0);
  expect_errors_held(0, "after errors past 0xFFFF that follow a register reset");

  // A core reset clears the count, the first status after it sets no bit, and
  // the next error counts from 0 and sets the bit again
  $display("saturation: core reset at cycle %0d", cycle);
  @(negedge clk);
  rst_n = 0;
  wait_reg_cycles(4);
  @(negedge clk);
  rst_n = 1;
  wait_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
  expect_counters(0, 0);
  expect_errors_held(0, "after a core reset at 0xFFFF");
  send("flush", packet);
  play('{"absent_all"});
  send_malformed(1);
  expect_counters(1, 0);
  expect_errors(DESCRIPTOR_ERROR, "after the first error past the core reset");
  check_all_taken();
endtask


// STATUS.COMMIT_READY at its limits

// Register reset with a read of STATUS raised while it is asserted. The read is the port's
// first access after the reset, before the first status has crossed, so STATUS reads 0.
task automatic register_reset_status();
  logic [31:0] data;
  @(negedge reg_clk);
  reg_rst_n = 0;
  fork
    begin
      wait_reg_cycles(4);
      read_status(data, "in the first access after a register reset");
    end
    begin
      wait_reg_cycles(6);
      reg_rst_n = 1;
    end
  join
  check(data == 0, $sformatf("STATUS reads 0x%08h in the first access after a register reset, expected 0 before the first status has crossed", data));
endtask

// Core reset with the engine disabled and idle. COMMIT_READY falls with CORE_READY while
// IDLE still reads 1 from the last status, stays 0 after the reset until CORE_READY is
// back, and then reads 1.
task automatic commit_ready_core_reset();
  logic [31:0] data;
  int polls;
  int held;
  int after;

  read_status(data, "before a core reset with the engine idle");
  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
        $sformatf("STATUS reads 0x%08h before a core reset with the engine idle, expected 0x0000000b", data));

  @(negedge clk);
  rst_n = 0;
  polls = 0;
  do begin
    read_status(data, "as the core enters reset");
    polls++;
  end while (data[1] && polls < 20);
  check(!data[1], "CORE_READY never fell in a core reset");

  held = 0;
  repeat (3) begin
    read_status(data, "in a core reset with the engine idle");
    check(data[3:0] == IDLE,
          $sformatf("STATUS reads 0x%08h in a core reset with the engine idle, expected 0x00000001 (COMMIT_READY 0)", data));
    held++;
  end
  @(negedge clk);
  rst_n = 1;

  after = 0;
  polls = 0;
  do begin
    read_status(data, "after a core reset, until CORE_READY");
    if (!data[1]) begin
      check(!data[3], $sformatf("STATUS reads 0x%08h after a core reset before CORE_READY, with COMMIT_READY set", data));
      after++;
    end
    polls++;
  end while (!data[1] && polls < STATUS_POLLS);
  check(after > 0, "CORE_READY read 1 in the first read after the core reset ended");
  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
        $sformatf("STATUS reads 0x%08h once CORE_READY is back after a core reset, expected 0x0000000b", data));
  $display("resets: STATUS read %0d times in a core reset and %0d times after it before CORE_READY, COMMIT_READY %b at the end",
           held, after, data[3]);
endtask

// Core reset of four clk cycles between a read of COMMIT_READY and the commit. The core
// still holds off commits after the reset, so the commit is not carried out.
task automatic commit_after_core_reset(input int address);
  logic [31:0] data;
  logic [31:0] errors_read;
  logic [31:0] address_read;

  write_register(TWIDDLE_ADDRESS, 32'(address));
  for (int i = 0; i < 4; i++) begin
    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[address][32*i +: 32]);
  end
  read_status(data, "before a commit that a core reset meets");
  check(data[3], $sformatf("STATUS reads 0x%08h before a commit that a core reset meets, expected COMMIT_READY", data));

  @(negedge clk);
  rst_n = 0;
  wait_cycles(4);
  @(negedge clk);
  rst_n = 1;
  write_register(TWIDDLE_COMMIT, 32'h1);
  read_register(ERRORS, errors_read);
  read_register(TWIDDLE_ADDRESS, address_read);
  check(errors_read == CORE_IN_RESET && address_read == 32'(address),
        $sformatf("commit after COMMIT_READY and a core reset gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d, expected CORE_IN_RESET and %0d",
                  errors_read, address_read, address));
  wait_status(CORE_READY, CORE_READY, "CORE_READY after a core reset before a commit");
  write_register(ERRORS, CORE_IN_RESET);
  expect_errors(0, "after clearing");
endtask

// ENGINE_ENABLE written 1 and then 0 within one status crossing, from an idle engine, with
// or without a read of STATUS between. COMMIT_READY falls with the write of 1, while IDLE
// still reads 1, and is IDLE and CORE_READY again from the write of 0 on. Once it has read
// 1 over a few status crossings, a commit is accepted.
task automatic commit_ready_enable_pulse(input bit read_between, input int address);
  logic [31:0] data;
  logic [31:0] errors_read;
  logic [31:0] address_read;
  int polls;

  write_register(TWIDDLE_ADDRESS, 32'(address));
  for (int i = 0; i < 4; i++) begin
    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[address][32*i +: 32]);
  end
  read_status(data, "before an enable pulse");
  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
        $sformatf("STATUS reads 0x%08h before an enable pulse, expected 0x0000000b", data));

  write_register(CONTROL, 1);
  if (read_between) begin
    read_status(data, "after ENGINE_ENABLE is written 1");
    check(data[3:0] == (CORE_READY | IDLE),
          $sformatf("STATUS reads 0x%08h after ENGINE_ENABLE is written 1, expected 0x00000003 (IDLE from the last status, COMMIT_READY 0)", data));
  end
  write_register(CONTROL, 0);

  polls = 0;
  do begin
    read_status(data, "after ENGINE_ENABLE is written 1 and 0");
    polls++;
  end while (!data[3] && polls < 100);
  wait_reg_cycles(8);
  read_status(data, "after an enable pulse");
  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
        $sformatf("STATUS reads 0x%08h over the status crossings after an enable pulse, expected 0x0000000b", data));
  $display("twiddle: enable pulse, %0s, COMMIT_READY back in read %0d", read_between ? "with a read between" : "back to back", polls);

  write_register(TWIDDLE_COMMIT, 32'h1);
  read_register(ERRORS, errors_read);
  read_register(TWIDDLE_ADDRESS, address_read);
  check(errors_read == 0 && address_read == 32'(address + 1),
        $sformatf("commit after an enable pulse gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d, expected 0 and %0d",
                  errors_read, address_read, address + 1));
endtask

// ENGINE_ENABLE written 1 between a read of COMMIT_READY and the commit. With an access
// between the write and the commit the enable reaches the core first, and the commit is
// refused. A commit right after the write can meet the enable in the same core cycle and is
// then carried out, before the engine has started, so either outcome is taken there.
task automatic commit_after_enable(input bit read_between, input int address);
  logic [31:0] data;
  logic [31:0] errors_read;
  logic [31:0] address_read;
  bit refused;

  write_register(TWIDDLE_ADDRESS, 32'(address));
  for (int i = 0; i < 4; i++) begin
    write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[address][32*i +: 32]);
  end
  read_status(data, "before a commit that an enable meets");
  check(data[3], $sformatf("STATUS reads 0x%08h before a commit that an enable meets, expected COMMIT_READY", data));
  write_register(CONTROL, 1);
  if (read_between) begin
    read_status(data, "between the enable and the commit");
  end
  write_register(TWIDDLE_COMMIT, 32'h1);
  read_register(ERRORS, errors_read);
  read_register(TWIDDLE_ADDRESS, address_read);
  refused = errors_read == COMMIT_REFUSED && address_read == 32'(address);
  $display("twiddle: commit %0s after the enable: ERRORS 0x%0h, TWIDDLE_ADDRESS %0d",
           read_between ? "one access" : "right", errors_read, address_read);
  if (read_between) begin
    check(refused, $sformatf("commit one access after COMMIT_READY and an enable gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d, expected COMMIT_REFUSED and %0d",
                             errors_read, address_read, address));
  end else begin
    check(refused || errors_read == 0 && address_read == 32'(address + 1),
          $sformatf("commit right after COMMIT_READY and an enable gives ERRORS 0x%0h and TWIDDLE_ADDRESS %0d",
                    errors_read, address_read));
  end
  disable_engine();
  write_register(ERRORS, COMMIT_REFUSED);
  expect_errors(0, "after clearing");
endtask

// After a disable, COMMIT_READY stays 0 while the engine drains and rises with IDLE
task automatic expect_drain(input string what);
  logic [31:0] data;
  int draining;
  int polls;
  draining = 0;
  polls = 0;
  do begin
    read_status(data, {"while the engine drains ", what});
    if (!data[0]) begin
      check(!data[3], $sformatf("STATUS reads 0x%08h while the engine drains %s, with COMMIT_READY set", data, what));
      draining++;
    end
    polls++;
  end while (!data[0] && polls < STATUS_POLLS);
  if (!data[0]) begin
    abort($sformatf("STATUS 0x%08h never showed IDLE %s", data, what));
  end
  check(draining > 1, $sformatf("the engine was idle within %0d reads %s", draining, what));
  check(data[3:0] == (COMMIT_READY | CORE_READY | IDLE),
        $sformatf("STATUS reads 0x%08h when IDLE rises %s, expected 0x0000000b", data, what));
  $display("disable: STATUS read %0d times while the engine drained %s", draining, what);
endtask
