// Unit test of summation and egress with a stub frame and symbol buffer, against the model's bursts
`timescale 1ps / 1ps

module summation_tb;
  import tx_ifft_pkg::*;

  localparam int CASES = 8;
  localparam int WORDS = 789;
  localparam int MAX_BEATS = 276;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         burst_start = 1'b0;
  burst_info_t  burst_info = '0;
  logic         summation_busy;
  logic         frame_read;
  logic         frame_read_frame;
  logic [8:0]   frame_read_word;
  logic [255:0] frame_read_data;
  logic         symbol_read;
  logic [7:0]   symbol_read_row;
  logic [255:0] symbol_read_data;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [2:0]   beat_dest;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tready = 1'b0;
  logic         egress_busy;

  logic [255:0] vectors [CASES * WORDS];
  logic [255:0] frame_memory [2][256];
  logic [255:0] symbol_memory [256];
  logic [255:0] frame_stage;
  logic [255:0] symbol_stage;
  logic         frame_stage_valid = 1'b0;
  logic         symbol_stage_valid = 1'b0;

  int           errors = 0;
  int           ready_percent = 100;
  logic         nr_zero_first;
  logic         nr_zero_second;
  logic         lte_zero;
  logic         numerology;

  summation u_summation (.*);

  egress u_egress (.*);

  always #500 clk = ~clk;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("%t %s", $time, message);
    end
    errors++;
  endtask

  // memory stub: data registered two cycles after the request, noise otherwise
  always_ff @(posedge clk) begin
    frame_stage_valid <= frame_read;
    symbol_stage_valid <= symbol_read;
    if (frame_read) begin
      frame_stage <= frame_memory[frame_read_frame][frame_read_word[8:1]];
    end
    if (symbol_read) begin
      symbol_stage <= symbol_memory[symbol_read_row];
    end
    frame_read_data <= frame_stage_valid ? frame_stage : {8{$urandom}};
    symbol_read_data <= symbol_stage_valid ? symbol_stage : {8{$urandom}};
  end

  // reads of a zero part are not needed
  always @(negedge clk) begin
    if (frame_read && frame_read_word[0]) begin
      fail("odd frame word");
    end
    if (symbol_read && lte_zero) begin
      fail("symbol buffer read for a zero LTE part");
    end
    if (frame_read && numerology && (frame_read_word[8] ? nr_zero_second : nr_zero_first)) begin
      fail("frame read for a zero NR part");
    end
    if (frame_read && !numerology && nr_zero_first) begin
      fail("frame read for a zero NR part");
    end
  end

  // no control value without a valid beat
  always @(negedge clk) begin
    if (!m_axis_tvalid && (m_axis_tlast !== 1'b0 || m_axis_tdest !== 3'd0)) begin
      fail("tlast or tdest without a valid beat");
    end
  end

  // a beat that is not taken holds
  logic         held = 1'b0;
  logic [259:0] held_beat;

  always @(posedge clk) begin
    if (held && (!m_axis_tvalid || {m_axis_tdest, m_axis_tlast, m_axis_tdata} !== held_beat)) begin
      fail("DFE beat changed before it was taken");
    end
    held = rst_n && m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tdest, m_axis_tlast, m_axis_tdata};
  end

  // DFE backpressure
  always @(negedge clk) begin
    m_axis_tready = rst_n && ($urandom_range(99) < ready_percent);
  end

  task automatic run_case(input int index);
    logic [255:0] header;
    int           beats;
    int           received;
    int           first_cycle;
    int           last_cycle;
    int           cycle;
    header = vectors[index * WORDS];
    beats = header[104:96];
    for (int row = 0; row < 256; row++) begin
      symbol_memory[row] = vectors[index * WORDS + 1 + row];
      frame_memory[header[8]][row] = vectors[index * WORDS + 257 + row];
      frame_memory[!header[8]][row] = {8{$urandom}};
    end
    lte_zero = header[5];
    nr_zero_first = header[6];
    nr_zero_second = header[7];
    numerology = header[4];

    @(negedge clk);
    burst_info = '0;
    burst_info.stream = header[2:0];
    burst_info.long_window = header[3];
    burst_info.numerology = header[4];
    burst_info.lte_zero = header[5];
    burst_info.nr1_zero = header[6];
    burst_info.nr2_zero = header[7];
    burst_info.nr_frame = header[8];
    burst_info.phase1 = header[63:32];
    burst_info.phase2 = header[95:64];
    burst_start = 1'b1;
    @(negedge clk);
    burst_start = 1'b0;
    burst_info = {$urandom, $urandom, $urandom};
    if (!summation_busy) begin
      fail("busy did not rise after the start");
    end

    received = 0;
    cycle = 0;
    first_cycle = -1;
    last_cycle = -1;
    while (received < beats) begin
      @(posedge clk);
      cycle++;
      if (m_axis_tvalid && m_axis_tready) begin
        logic [255:0] expected;
        expected = vectors[index * WORDS + 513 + received];
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        last_cycle = cycle;
        if (m_axis_tdata !== expected) begin
          fail($sformatf("case %0d beat %0d: %064x, expected %064x", index, received, m_axis_tdata, expected));
        end
        if (m_axis_tlast !== (received == beats - 1)) begin
          fail($sformatf("case %0d beat %0d: tlast %0b", index, received, m_axis_tlast));
        end
        if (m_axis_tdest !== header[2:0]) begin
          fail($sformatf("case %0d beat %0d: tdest %0d", index, received, m_axis_tdest));
        end
        received++;
      end
      if (cycle > 20000) begin
        fail($sformatf("case %0d: burst stopped after %0d beats", index, received));
        break;
      end
    end
    if (ready_percent == 100 && last_cycle - first_cycle + 1 != beats) begin
      fail($sformatf("case %0d: %0d beats took %0d cycles with the DFE always ready", index, beats, last_cycle - first_cycle + 1));
    end

    // busy falls once the last beat has left the summation
    @(negedge clk);
    if (summation_busy) begin
      fail($sformatf("case %0d: busy still high after the burst", index));
    end
    repeat ($urandom_range(3)) @(negedge clk);
    if (egress_busy || m_axis_tvalid) begin
      fail($sformatf("case %0d: egress still holds a beat", index));
    end
    $display("case %0d: %0d beats, DFE ready %0d%%", index, beats, ready_percent);
  endtask

  initial begin
    $readmemh("summation_cases.hex", vectors);
    repeat (6) @(negedge clk);
    if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || summation_busy !== 1'b0) begin
      fail("port active in reset");
    end
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int pass = 0; pass < 3; pass++) begin
      ready_percent = (pass == 0) ? 100 : (pass == 1) ? 60 : 15;
      for (int index = 0; index < CASES; index++) begin
        run_case(index);
      end
    end

    if (errors != 0) begin
      $display("FAIL summation: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS summation: %0d bursts", 3 * CASES);
    $finish;
  end

endmodule
