// Unit bench of the IFFT engine with its memories
// It plays the ingress (grants, load beats, part records) and the summation (bursts,
// frame and symbol buffer reads), and checks every result beat against the model.
// Groups: LTE only at 2,048 points; LTE and NR at 2,048 points with the NR load
// during the unload; a 30 kHz pair without LTE; then groups back to back at each
// numerology. It prints the read-to-write latency, the cycles of every job and the
// period of back-to-back bursts. +fault=conflict and +fault=late_write break the
// engine's own checks on purpose and must fail.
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

  // vectors
  logic [127:0] twiddle_table [256];
  logic [127:0] x2048_in [512];
  logic [255:0] x2048_out [256];
  logic [127:0] x1024a_in [256];
  logic [255:0] x1024a_out [128];
  logic [127:0] x1024b_in [256];
  logic [255:0] x1024b_out [128];

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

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

  // Ingress: ask for a region, write the part, push its record
  task automatic load_part(input logic size1024, input logic [1:0] part, input logic last,
                           input logic numerology, input logic [31:0] phase, input int which);
    logic frame;
    logic half;
    int   beats;
    beats = size1024 ? 128 : 256;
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
      case (which)
        0: load_data = {x2048_in[2 * k + 1], x2048_in[2 * k]};
        1: load_data = {x1024a_in[2 * k + 1], x1024a_in[2 * k]};
        default: load_data = {x1024b_in[2 * k + 1], x1024b_in[2 * k]};
      endcase
      step();
    end
    load_valid = 1'b0;
    step();
    step();
    push_record(part, 1'b0, 1'b1, frame, half, last, numerology, phase);
  endtask

  task automatic push_record(input logic [1:0] part, input logic zero, input logic granted,
                             input logic frame, input logic half, input logic last,
                             input logic numerology, input logic [31:0] phase);
    part_info = '0;
    part_info.stream = 3'd5;
    part_info.part = part;
    part_info.zero = zero;
    part_info.granted = granted;
    part_info.frame = frame;
    part_info.half = half;
    part_info.group_last = last;
    part_info.symbol = 4'd7;
    part_info.numerology = numerology;
    part_info.phase = phase;
    part_valid = 1'b1;
    do begin
      step();
    end while (!part_ready);
    part_valid = 1'b0;
  endtask

  // Summation: read both sources of one burst a beat a cycle, like the real unit,
  // and check each beat two cycles after its request
  int bursts = 0;
  int burst_cycles [$];
  burst_info_t bursts_seen [$];

  task automatic check_burst(input burst_info_t info);
    logic [255:0] symbol_expected [$];
    logic [255:0] frame_expected [$];
    logic         symbol_checked [$];
    logic         frame_checked [$];
    for (int k = 0; k < 257; k++) begin
      logic second;
      int   index;
      second = info.numerology && k >= 128;
      index = info.numerology ? k % 128 : k;
      symbol_read = k < 256;
      symbol_read_row = 8'(k);
      frame_read = k < 256;
      frame_read_frame = info.nr_frame;
      frame_read_word = info.numerology ? {second, 8'(2 * index)} : 9'(2 * index);
      if (k < 256) begin
        symbol_expected.push_back(x2048_out[k]);
        symbol_checked.push_back(!info.lte_zero);
        if (!info.numerology) begin
          frame_expected.push_back(x2048_out[k]);
        end else if (!second) begin
          frame_expected.push_back(x1024a_out[index]);
        end else begin
          frame_expected.push_back(x1024b_out[index]);
        end
        frame_checked.push_back(second ? !info.nr2_zero : !info.nr1_zero);
      end
      step();
      if (k >= 1) begin
        logic [255:0] want;
        want = symbol_expected.pop_front();
        if (symbol_checked.pop_front() && symbol_read_data !== want) begin
          if (errors < 8) begin
            $display("burst %0d symbol row %0d: got %h, expected %h", bursts, k - 1, symbol_read_data, want);
          end
          errors++;
        end
        want = frame_expected.pop_front();
        if (frame_checked.pop_front() && frame_read_data !== want) begin
          if (errors < 8) begin
            $display("burst %0d frame %0d beat %0d: got %h, expected %h", bursts, info.nr_frame, k - 1,
                     frame_read_data, want);
          end
          errors++;
        end
      end
    end
    symbol_read = 1'b0;
    frame_read = 1'b0;
    // the rest of a 276-beat burst
    repeat (19) step();
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #2;
      if (burst_start) begin
        burst_info_t info;
        info = burst_info;
        bursts_seen.push_back(info);
        burst_cycles.push_back(cycle);
        summation_busy = 1'b1;
        step();
        check_burst(info);
        summation_busy = 1'b0;
        bursts++;
      end
    end
  end

  int group_start;
  int group_cycles [3];

  initial begin
    $readmemh("build/engine/vectors/twiddle_table.hex", twiddle_table);
    $readmemh("build/engine/vectors/x2048_in.hex", x2048_in);
    $readmemh("build/engine/vectors/x2048_out.hex", x2048_out);
    $readmemh("build/engine/vectors/x1024a_in.hex", x1024a_in);
    $readmemh("build/engine/vectors/x1024a_out.hex", x1024a_out);
    $readmemh("build/engine/vectors/x1024b_in.hex", x1024b_in);
    $readmemh("build/engine/vectors/x1024b_out.hex", x1024b_out);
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

    // 15 kHz group, LTE only
    group_start = cycle;
    load_part(1'b0, PART_LTE, 1'b0, 1'b0, 32'h0, 0);
    push_record(PART_NR1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 32'h0);
    wait (bursts == 1);
    group_cycles[0] = cycle - group_start;

    // 15 kHz group, LTE and NR, both the same input
    group_start = cycle;
    load_part(1'b0, PART_LTE, 1'b0, 1'b0, 32'h0, 0);
    load_part(1'b0, PART_NR1, 1'b1, 1'b0, 32'h1234_5678, 0);
    wait (bursts == 2);
    group_cycles[1] = cycle - group_start;

    // 30 kHz group without LTE
    group_start = cycle;
    push_record(PART_LTE, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 32'h0);
    load_part(1'b1, PART_NR1, 1'b0, 1'b1, 32'h1111_2222, 1);
    load_part(1'b1, PART_NR2, 1'b1, 1'b1, 32'h3333_4444, 2);
    wait (bursts == 3);
    group_cycles[2] = cycle - group_start;

    // back to back: four 15 kHz groups, then three 30 kHz groups, all parts loaded
    for (int g = 0; g < 4; g++) begin
      load_part(1'b0, PART_LTE, 1'b0, 1'b0, 32'h0, 0);
      load_part(1'b0, PART_NR1, 1'b1, 1'b0, 32'h0, 0);
    end
    for (int g = 0; g < 3; g++) begin
      load_part(1'b0, PART_LTE, 1'b0, 1'b1, 32'h0, 0);
      load_part(1'b1, PART_NR1, 1'b0, 1'b1, 32'h0, 1);
      load_part(1'b1, PART_NR2, 1'b1, 1'b1, 32'h0, 2);
    end
    wait (bursts == 10);
    repeat (20) step();

    if (sequencer_busy) begin
      $display("sequencer still busy after the last burst");
      errors++;
    end
    if (bursts_seen[1].phase1 != 32'h1234_5678 || bursts_seen[1].lte_zero || bursts_seen[1].nr1_zero
        || !bursts_seen[1].nr2_zero || bursts_seen[1].stream != 3'd5 || !bursts_seen[1].long_window) begin
      $display("burst record of the second group is wrong");
      errors++;
    end
    if (bursts_seen[2].phase2 != 32'h3333_4444 || !bursts_seen[2].lte_zero || bursts_seen[2].nr2_zero
        || !bursts_seen[2].numerology) begin
      $display("burst record of the third group is wrong");
      errors++;
    end

    $display("lanes %0d: read-to-write latency %0d cycles", LANES, latency);
    $display("lanes %0d: first groups took %0d, %0d and %0d cycles", LANES,
             group_cycles[0], group_cycles[1], group_cycles[2]);
    for (int b = 4; b < 10; b++) begin
      $display("lanes %0d: burst %0d (%s kHz) started %0d cycles after the one before", LANES, b,
               bursts_seen[b].numerology ? "30" : "15", burst_cycles[b] - burst_cycles[b - 1]);
    end
    $display("lanes %0d: %0d errors", LANES, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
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

  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
