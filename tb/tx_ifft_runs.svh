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
    write_register(ERRORS, DESCRIPTOR_ERROR | LENGTH_ERROR);
    expect_register(ERRORS, 32'hf, 0, "ERRORS after clearing");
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
  expect_register(ERRORS, 32'hf, 0, "ERRORS after the register reset");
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
  expect_register(ERRORS, 32'hf, CORE_IN_RESET, "ERRORS after a commit in reset");
  expect_register(TWIDDLE_ADDRESS, 32'hff, 7, "TWIDDLE_ADDRESS after a commit in reset");
  wait_reg_cycles(10);

  // Register access and stream beat in the first cycle after the reset
  @(negedge clk);
  rst_n = 1;
  check(deframer.tvalid === 1'b1, "no stream beat offered as the core reset ends");
  read_register(STATUS, data);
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
  expect_register(ERRORS, 32'hf, 0, "ERRORS after clearing");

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
  expect_register(ERRORS, 32'hf, COMMIT_REFUSED, "ERRORS after a commit while running");
  expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 5, "TWIDDLE_ADDRESS after a refused commit");
  wait_bursts(base + bursts, QUIET);
  write_register(ERRORS, COMMIT_REFUSED);
  expect_register(ERRORS, 32'hf, 0, "ERRORS after clearing");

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
  wait_bursts(base + bursts, QUIET);
  wait_status(IDLE, IDLE, "IDLE after the disable");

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
endtask
