// Unit bench of the IFFT engine with its memories
// It plays the ingress (grants, load beats, part records) and the summation (bursts,
// frame and symbol buffer reads), and checks every result beat against the model.
// The directed run loads an LTE-only group, an LTE and NR group with the NR load
// during the unload, and a 30 kHz pair without LTE, then groups back to back at each
// numerology, and prints the read-to-write latency, each job's cycles and the burst
// period. +test=absent runs absent parts behind loaded ones, and +test=random draws
// absent, short and missing parts, stalls and slow bursts.
// +fault=conflict and +fault=late_write break the engine's own checks and must fail.
module ifft_engine_tb;
  import tx_ifft_pkg::*;

  parameter int LANES = 4;

  logic clk = 1'b0;
  logic rst_n;
  always #5 clk = ~clk;

  // ingress side
  logic         load_request;
  logic         load_half_size;
  logic         load_grant;
  logic         load_frame;
  logic         load_half;
  logic         load_valid;
  logic [8:0]   load_word;
  logic [255:0] load_data;
  logic         load_frame_out;
  logic         part_valid;
  part_info_t   part_info;
  logic         part_ready;

  // summation side
  logic         burst_start;
  burst_info_t  burst_info;
  logic         summation_busy;
  logic         frame_read;
  logic         frame_read_frame;
  logic [8:0]   frame_read_word;
  logic [255:0] frame_read_data;
  logic         symbol_read;
  logic [7:0]   symbol_read_row;
  logic [255:0] symbol_read_data;

  // twiddles and status
  logic         twiddle_write;
  logic [7:0]   twiddle_write_address;
  logic [127:0] twiddle_write_data;
  logic         sequencer_busy;

  // memories
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_read_data;
  logic         twiddle_memory_enable;
  logic         twiddle_memory_write;
  logic [7:0]   twiddle_memory_address;
  logic [127:0] twiddle_memory_write_data;
  logic [127:0] twiddle_memory_read_data;
  logic         symbol_memory_enable;
  logic         symbol_memory_write;
  logic [7:0]   symbol_memory_address;
  logic [255:0] symbol_memory_write_data;
  logic [255:0] symbol_memory_read_data;

  // vectors: two 2,048-point and three 1,024-point inputs
  logic [127:0] twiddle_table [256];
  logic [127:0] input_2048 [2][512];
  logic [255:0] output_2048 [2][256];
  logic [127:0] input_1024 [3][256];
  logic [255:0] output_1024 [3][128];
  logic [127:0] words_2048 [512];
  logic [255:0] beats_2048 [256];
  logic [127:0] words_1024 [256];
  logic [255:0] beats_1024 [128];

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // what a burst must hold: the input set of each part, -1 for a zero part
  typedef struct {
    int   lte;
    int   nr1;
    int   nr2;
    logic numerology;
    logic [2:0] stream;
    logic long_window;
    logic [31:0] phase1;
    logic [31:0] phase2;
  } group_t;

  group_t expected_groups [$];

  ifft_engine #(
    .LANES(LANES)
  ) dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .load_request             (load_request),
    .load_half_size           (load_half_size),
    .load_grant               (load_grant),
    .load_frame               (load_frame),
    .load_half                (load_half),
    .load_valid               (load_valid),
    .load_word                (load_word),
    .load_data                (load_data),
    .load_frame_out           (load_frame_out),
    .part_valid               (part_valid),
    .part_info                (part_info),
    .part_ready               (part_ready),
    .burst_start              (burst_start),
    .burst_info               (burst_info),
    .summation_busy           (summation_busy),
    .frame_read               (frame_read),
    .frame_read_frame         (frame_read_frame),
    .frame_read_word          (frame_read_word),
    .frame_read_data          (frame_read_data),
    .symbol_read              (symbol_read),
    .symbol_read_row          (symbol_read_row),
    .symbol_read_data         (symbol_read_data),
    .twiddle_write            (twiddle_write),
    .twiddle_write_address    (twiddle_write_address),
    .twiddle_write_data       (twiddle_write_data),
    .sequencer_busy           (sequencer_busy),
    .bank_enable              (bank_enable),
    .bank_write               (bank_write),
    .bank_address             (bank_address),
    .bank_write_data          (bank_write_data),
    .bank_read_data           (bank_read_data),
    .twiddle_memory_enable    (twiddle_memory_enable),
    .twiddle_memory_write     (twiddle_memory_write),
    .twiddle_memory_address   (twiddle_memory_address),
    .twiddle_memory_write_data(twiddle_memory_write_data),
    .twiddle_memory_read_data (twiddle_memory_read_data),
    .symbol_memory_enable     (symbol_memory_enable),
    .symbol_memory_write      (symbol_memory_write),
    .symbol_memory_address    (symbol_memory_address),
    .symbol_memory_write_data (symbol_memory_write_data),
    .symbol_memory_read_data  (symbol_memory_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ram_256x128 u_bank (
      .clk       (clk),
      .enable    (bank_enable[bank]),
      .write     (bank_write[bank]),
      .address   (bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data (bank_read_data[bank])
    );
  end

  ram_256x128 u_twiddle (
    .clk       (clk),
    .enable    (twiddle_memory_enable),
    .write     (twiddle_memory_write),
    .address   (twiddle_memory_address),
    .write_data(twiddle_memory_write_data),
    .read_data (twiddle_memory_read_data)
  );

  ram_256x256 u_symbol_buffer (
    .clk       (clk),
    .enable    (symbol_memory_enable),
    .write     (symbol_memory_write),
    .address   (symbol_memory_address),
    .write_data(symbol_memory_write_data),
    .read_data (symbol_memory_read_data)
  );

  // Figures
  int pass_read_cycle = -1;
  int latency = -1;
  int job_start_cycle;
  always @(posedge clk) begin
    if (rst_n && dut.pass_read && pass_read_cycle < 0) begin
      pass_read_cycle = cycle;
    end
    if (rst_n && dut.pass_write && latency < 0) begin
      latency = cycle - pass_read_cycle;
    end
    if (dut.job_start) begin
      job_start_cycle = cycle;
    end
    if (dut.job_done) begin
      $display("lanes %0d: job kind %0d (0 passes, 1 unload, 2 reorder) size %0d took %0d cycles",
               LANES, dut.u_read_issue.kind, dut.u_read_issue.size1024 ? 1024 : 2048,
               cycle - job_start_cycle);
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic push_record(input logic [2:0] stream, input logic [1:0] part, input logic zero,
                             input logic granted, input logic frame, input logic half,
                             input logic last, input logic [3:0] symbol, input logic numerology,
                             input logic [31:0] phase);
    part_info = '0;
    part_info.stream = stream;
    part_info.part = part;
    part_info.zero = zero;
    part_info.granted = granted;
    part_info.frame = frame;
    part_info.half = half;
    part_info.group_last = last;
    part_info.symbol = symbol;
    part_info.numerology = numerology;
    part_info.phase = phase;
    // taken at the edge that sees part_ready, which the queue holds through the cycle
    part_valid = 1'b1;
    forever begin
      logic taken;
      taken = part_ready;
      step();
      if (taken) begin
        break;
      end
    end
    part_valid = 1'b0;
  endtask

  // Ingress: ask for a region, write the part (cut short when beats is below its size)
  // and push its record; a cut part is a zero part whose region returns.
  task automatic load_part(input logic [2:0] stream, input logic [1:0] part, input logic last,
                           input logic [3:0] symbol, input logic numerology,
                           input logic [31:0] phase, input int set, input int beats,
                           input int gap);
    logic frame;
    logic half;
    logic size1024;
    int   size;
    size1024 = part != PART_LTE && numerology;
    size = size1024 ? 128 : 256;
    load_request = 1'b1;
    load_half_size = size1024;
    do begin
      step();
    end while (!load_grant);
    frame = load_frame;
    half = load_half;
    load_request = 1'b0;
    step();
    for (int k = 0; k < beats; k++) begin
      load_valid = 1'b1;
      load_frame_out = frame;
      load_word = size1024 ? {half, 8'(2 * k)} : 9'(2 * k);
      if (size1024) begin
        load_data = {input_1024[set][2 * k + 1], input_1024[set][2 * k]};
      end else begin
        load_data = {input_2048[set][2 * k + 1], input_2048[set][2 * k]};
      end
      step();
      if (gap > 0 && k % 37 == 5) begin
        load_valid = 1'b0;
        repeat (gap) step();
      end
    end
    load_valid = 1'b0;
    step();
    step();
    push_record(stream, part, beats != size, 1'b1, frame, half, last, symbol, numerology, phase);
  endtask

  // One group as the ingress gives it; set -1 is an absent part, -2 a cut one
  task automatic send_group(input logic [2:0] stream, input logic [3:0] symbol,
                            input logic numerology, input int lte, input int nr1, input int nr2,
                            input int gap);
    group_t expected;
    logic [31:0] phase1;
    logic [31:0] phase2;
    phase1 = {stream, 5'd1, symbol, 20'h12345};
    phase2 = {stream, 5'd2, symbol, 20'h54321};
    expected.numerology = numerology;
    expected.stream = stream;
    expected.long_window = symbol == 4'd0 || symbol == 4'd7;
    expected.phase1 = phase1;
    expected.phase2 = phase2;
    expected.lte = lte < 0 ? -1 : lte;
    expected.nr1 = nr1 < 0 ? -1 : nr1;
    expected.nr2 = (!numerology || nr2 < 0) ? -1 : nr2;
    expected_groups.push_back(expected);
    if (lte >= 0) begin
      load_part(stream, PART_LTE, 1'b0, symbol, numerology, 32'h0, lte, 256, gap);
    end else if (lte == -2) begin
      load_part(stream, PART_LTE, 1'b0, symbol, numerology, 32'h0, 0, 100, gap);
    end else begin
      push_record(stream, PART_LTE, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, symbol, numerology, 32'h0);
    end
    if (nr1 >= 0) begin
      load_part(stream, PART_NR1, !numerology, symbol, numerology, phase1, nr1,
                numerology ? 128 : 256, gap);
    end else if (nr1 == -2) begin
      load_part(stream, PART_NR1, !numerology, symbol, numerology, phase1, 0, 64, gap);
    end else begin
      push_record(stream, PART_NR1, 1'b1, 1'b0, 1'b0, 1'b0, !numerology, symbol, numerology, phase1);
    end
    if (numerology) begin
      if (nr2 >= 0) begin
        load_part(stream, PART_NR2, 1'b1, symbol, numerology, phase2, nr2, 128, gap);
      end else if (nr2 == -2) begin
        load_part(stream, PART_NR2, 1'b1, symbol, numerology, phase2, 1, 127, gap);
      end else begin
        push_record(stream, PART_NR2, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, symbol, numerology, phase2);
      end
    end
  endtask

  // A group that the ingress finds missing altogether: one zero record
  task automatic send_missing_group(input logic [2:0] stream, input logic [3:0] symbol,
                                    input logic numerology);
    group_t expected;
    expected.numerology = numerology;
    expected.stream = stream;
    expected.long_window = symbol == 4'd0 || symbol == 4'd7;
    expected.phase1 = 'x;
    expected.phase2 = 'x;
    expected.lte = -1;
    expected.nr1 = -1;
    expected.nr2 = -1;
    expected_groups.push_back(expected);
    push_record(stream, PART_LTE, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, symbol, numerology, 32'h0);
  endtask

  // Summation: read both sources of a burst a beat a cycle, like the real unit, and
  // check each beat two cycles after its request; zero parts are not read. Busy is
  // held longer when told to.
  int bursts = 0;
  int burst_cycles [$];
  int summation_extra = 19;

  task automatic check_burst(input burst_info_t info, input group_t want);
    logic [255:0] symbol_expected [$];
    logic [255:0] frame_expected [$];
    logic         symbol_checked [$];
    logic         frame_checked [$];
    if (info.stream != want.stream || info.numerology != want.numerology
        || info.long_window != want.long_window || info.lte_zero != (want.lte < 0)
        || info.nr1_zero != (want.nr1 < 0) || info.nr2_zero != (want.nr2 < 0)
        || (want.nr1 >= 0 && info.phase1 != want.phase1)
        || (want.nr2 >= 0 && info.phase2 != want.phase2)) begin
      $display("burst %0d: record %p, expected %p", bursts, info, want);
      errors++;
    end
    for (int k = 0; k < 257; k++) begin
      logic second;
      int   index;
      second = info.numerology && k >= 128;
      index = info.numerology ? k % 128 : k;
      symbol_read = k < 256 && !info.lte_zero;
      symbol_read_row = 8'(k);
      frame_read = k < 256 && !(second ? info.nr2_zero : info.nr1_zero);
      frame_read_frame = info.nr_frame;
      frame_read_word = info.numerology ? {second, 8'(2 * index)} : 9'(2 * index);
      if (k < 256) begin
        symbol_expected.push_back(output_2048[want.lte < 0 ? 0 : want.lte][k]);
        symbol_checked.push_back(want.lte >= 0);
        if (!info.numerology) begin
          frame_expected.push_back(output_2048[want.nr1 < 0 ? 0 : want.nr1][k]);
          frame_checked.push_back(want.nr1 >= 0);
        end else if (!second) begin
          frame_expected.push_back(output_1024[want.nr1 < 0 ? 0 : want.nr1][index]);
          frame_checked.push_back(want.nr1 >= 0);
        end else begin
          frame_expected.push_back(output_1024[want.nr2 < 0 ? 0 : want.nr2][index]);
          frame_checked.push_back(want.nr2 >= 0);
        end
      end
      step();
      if (k >= 1) begin
        logic [255:0] expected_beat;
        expected_beat = symbol_expected.pop_front();
        if (symbol_checked.pop_front() && symbol_read_data !== expected_beat) begin
          if (errors < 8) begin
            $display("burst %0d symbol row %0d: got %h, expected %h", bursts, k - 1,
                     symbol_read_data, expected_beat);
          end
          errors++;
        end
        expected_beat = frame_expected.pop_front();
        if (frame_checked.pop_front() && frame_read_data !== expected_beat) begin
          if (errors < 8) begin
            $display("burst %0d frame %0d beat %0d: got %h, expected %h", bursts, info.nr_frame,
                     k - 1, frame_read_data, expected_beat);
          end
          errors++;
        end
      end
    end
    symbol_read = 1'b0;
    frame_read = 1'b0;
    repeat (summation_extra) step();
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #2;
      if (rst_n && burst_start) begin
        burst_info_t info;
        group_t      want;
        info = burst_info;
        burst_cycles.push_back(cycle);
        summation_busy = 1'b1;
        step();
        if (expected_groups.size() == 0) begin
          $display("burst %0d without a group", bursts);
          errors++;
        end else begin
          want = expected_groups.pop_front();
          check_burst(info, want);
        end
        summation_busy = 1'b0;
        bursts++;
      end
    end
  end

  // Trace of the schedule with +trace
  always @(posedge clk) begin
    if (rst_n && $test$plusargs("trace")) begin
      if (load_grant) begin
        $display("%0d grant frame %0d half %0d", cycle, load_frame, load_half);
      end
      if (part_valid && part_ready) begin
        $display("%0d record %p", cycle, part_info);
      end
      if (dut.job_start) begin
        $display("%0d job kind %0d frame %0d half %0d size1024 %0d", cycle, dut.job_kind,
                 dut.job_source_frame, dut.job_source_half, dut.job_size1024);
      end
      if (dut.job_done) begin
        $display("%0d job done", cycle);
      end
      if (burst_start) begin
        $display("%0d burst %p", cycle, burst_info);
      end
      if (dut.u_sequencer.summation_end) begin
        $display("%0d summation end", cycle);
      end
      if (dut.u_sequencer.quarter != $past(dut.u_sequencer.quarter)) begin
        $display("%0d quarters %p state %p", cycle, dut.u_sequencer.quarter, dut.u_sequencer.state);
      end
    end
  end

  // Faults: a load beat into the frame a pass is reading, or a pass write held back
  string fault;
  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      wait (rst_n);
      wait (dut.pass_read);
      repeat (100) step();
      if (fault == "conflict") begin
        load_valid = 1'b1;
        load_frame_out = dut.engine_read_frame;
        load_word = '0;
        step();
        load_valid = 1'b0;
      end else if (fault == "late_write") begin
        force dut.pass_write = 1'b0;
        step();
        release dut.pass_write;
      end
    end
  end

  string test;
  int    seed;
  int    groups;

  initial begin
    $readmemh("build/engine/vectors/twiddle_table.hex", twiddle_table);
    for (int set = 0; set < 2; set++) begin
      $readmemh($sformatf("build/engine/vectors/x2048_%0d_in.hex", set), words_2048);
      $readmemh($sformatf("build/engine/vectors/x2048_%0d_out.hex", set), beats_2048);
      input_2048[set] = words_2048;
      output_2048[set] = beats_2048;
    end
    for (int set = 0; set < 3; set++) begin
      $readmemh($sformatf("build/engine/vectors/x1024_%0d_in.hex", set), words_1024);
      $readmemh($sformatf("build/engine/vectors/x1024_%0d_out.hex", set), beats_1024);
      input_1024[set] = words_1024;
      output_1024[set] = beats_1024;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rst_n = 1'b0;
    load_request = 1'b0;
    load_half_size = 1'b0;
    load_valid = 1'b0;
    load_word = '0;
    load_data = '0;
    load_frame_out = 1'b0;
    part_valid = 1'b0;
    part_info = '0;
    summation_busy = 1'b0;
    frame_read = 1'b0;
    frame_read_frame = 1'b0;
    frame_read_word = '0;
    symbol_read = 1'b0;
    symbol_read_row = '0;
    twiddle_write = 1'b0;
    twiddle_write_address = '0;
    twiddle_write_data = '0;
    repeat (16) step();
    rst_n = 1'b1;
    step();

    // twiddle table
    for (int m = 0; m < 256; m++) begin
      twiddle_write = 1'b1;
      twiddle_write_address = 8'(m);
      twiddle_write_data = twiddle_table[m];
      step();
    end
    twiddle_write = 1'b0;
    step();

    if (test == "random") begin
      void'($urandom(seed));
      groups = 40;
      for (int g = 0; g < groups; g++) begin
        int choice;
        logic numerology;
        int lte;
        int nr1;
        int nr2;
        numerology = 1'($urandom_range(1));
        // mostly present parts, sometimes absent (-1) or cut (-2)
        choice = $urandom_range(9);
        lte = choice < 6 ? int'($urandom_range(1)) : (choice < 9 ? -1 : -2);
        choice = $urandom_range(9);
        nr1 = choice < 6 ? int'($urandom_range(numerology ? 2 : 1)) : (choice < 9 ? -1 : -2);
        choice = $urandom_range(9);
        nr2 = choice < 6 ? int'($urandom_range(2)) : (choice < 9 ? -1 : -2);
        summation_extra = ($urandom_range(4) == 0) ? int'($urandom_range(3000)) : 19;
        if ($urandom_range(12) == 0) begin
          send_missing_group(3'(g), 4'($urandom_range(13)), numerology);
        end else begin
          send_group(3'(g), 4'($urandom_range(13)), numerology, lte, nr1, nr2,
                     ($urandom_range(3) == 0) ? int'($urandom_range(40)) : 0);
        end
        repeat ($urandom_range(3) == 0 ? $urandom_range(500) : 0) step();
      end
      wait (bursts == groups);
    end else if (test == "absent") begin
      // Absent parts in a row behind a loaded part that waits for a burst's frame:
      // the zero records fill the queue while the next loaded part is granted.
      send_group(3'd0, 4'd0, 1'b1, -1, 0, 1, 0);
      send_group(3'd1, 4'd0, 1'b1, -1, 2, -1, 0);
      send_group(3'd2, 4'd0, 1'b1, -1, -1, 0, 0);
      send_group(3'd3, 4'd0, 1'b0, 0, -1, -1, 0);
      send_group(3'd4, 4'd0, 1'b0, -1, 1, -1, 0);
      send_group(3'd5, 4'd0, 1'b1, -1, -1, -1, 0);
      send_group(3'd6, 4'd0, 1'b0, 1, 0, -1, 0);
      groups = 7;
      wait (bursts == groups);
    end else begin
      // first groups one at a time
      send_group(3'd5, 4'd7, 1'b0, 0, -1, -1, 0);
      wait (bursts == 1);
      send_group(3'd5, 4'd7, 1'b0, 0, 1, -1, 0);
      wait (bursts == 2);
      send_group(3'd5, 4'd7, 1'b1, -1, 0, 1, 0);
      wait (bursts == 3);

      // back to back: four 15 kHz groups, then three 30 kHz groups, all parts loaded
      for (int g = 0; g < 4; g++) begin
        send_group(3'(g), 4'd1, 1'b0, g % 2, (g + 1) % 2, -1, 0);
      end
      for (int g = 0; g < 3; g++) begin
        send_group(3'(g), 4'd1, 1'b1, g % 2, g, (g + 1) % 3, 0);
      end
      groups = 10;
      wait (bursts == groups);
    end
    repeat (20) step();

    if (sequencer_busy) begin
      $display("sequencer still busy after the last burst");
      errors++;
    end
    if (expected_groups.size() != 0) begin
      $display("%0d groups without a burst", expected_groups.size());
      errors++;
    end

    $display("lanes %0d: %s run, %0d bursts", LANES, test, bursts);
    $display("lanes %0d: read-to-write latency %0d cycles", LANES, latency);
    if (test != "random") begin
      for (int b = 4; b < 10; b++) begin
        $display("lanes %0d: burst %0d (%s kHz) started %0d cycles after the one before", LANES, b,
                 b < 7 ? "15" : "30", burst_cycles[b] - burst_cycles[b - 1]);
      end
    end
    $display("lanes %0d: %0d errors", LANES, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
