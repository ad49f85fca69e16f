// Burst production: LTE symbol plus phase-compensated NR symbol, prefixes first
// Each beat reads eight NR samples from the frame and, three cycles later, eight LTE
// samples from the symbol buffer, so both arrive where the pipeline needs them. A
// read is issued only against a free place in the output queue, and every issued beat
// then flows to the queue without a stall, since read data is not held by the memories.
// The eight phase rotators and the phase registers run on a clock gated by the burst.
module summation
  import tx_ifft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // burst
  input  logic         burst_start,
  input  burst_info_t  burst_info,
  output logic         summation_busy,

  // NR frame
  output logic         frame_read,
  output logic         frame_read_frame,
  output logic [8:0]   frame_read_word,
  input  logic [255:0] frame_read_data,

  // symbol buffer
  output logic         symbol_read,
  output logic [7:0]   symbol_read_row,
  input  logic [255:0] symbol_read_data,

  // egress
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic [2:0]   beat_dest
);

  // Seven places cover the seven cycles from an issue decision to the pop of its beat, so
  // a DFE that is always ready gets a beat every cycle.
  localparam int QUEUE_DEPTH = 7;

  // burst lengths and where each read starts, in beats
  localparam logic [8:0] LONG_BEATS = 9'd276;
  localparam logic [8:0] SHORT_BEATS = 9'd274;
  localparam logic [7:0] LONG_LTE_START = 8'd236;
  localparam logic [7:0] SHORT_LTE_START = 8'd238;
  localparam logic [6:0] LONG_NR1_START = 7'd117;
  localparam logic [6:0] SHORT_NR1_START = 7'd119;
  localparam logic [6:0] NR2_START = 7'd119;
  localparam logic [8:0] LONG_NR2_FIRST = 9'd139;
  localparam logic [8:0] SHORT_NR2_FIRST = 9'd137;

  // the -2^17 * 4^j of all sixteen flipped sign bits, modulo 2^33
  localparam logic [32:0] SIGN_OFFSET = 33'h0aaac0000;

  burst_info_t info;
  logic [8:0]  burst_beats;
  logic [8:0]  second_first;

  // issue
  logic [8:0]  issued;
  logic [7:0]  lte_row;
  logic [7:0]  nr_index;
  logic        nr_second;
  logic [2:0]  credits;
  logic        issuing;
  logic        issue;
  logic        nr_zero_now;

  // pipeline tags, by cycle after the frame request
  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        nr_zero0;
  logic        nr_zero1;
  logic        nr_zero2;
  logic        nr_zero3;
  logic        nr_zero4;
  logic        nr_zero5;
  logic        lte_zero0;
  logic        lte_zero1;
  logic        lte_zero2;
  logic        lte_zero3;
  logic        lte_zero4;
  logic        lte_zero5;
  logic        second0;
  logic        second1;
  logic [7:0]  row0;
  logic [7:0]  row1;
  logic [7:0]  row2;

  // phase
  logic        pipeline_clk;
  logic [31:0] phase;
  logic [23:0] cos_digits_next;
  logic [23:0] sin_digits_next;
  logic [32:0] real_offset_next;
  logic [32:0] imaginary_offset_next;
  logic [23:0] cos_digits;
  logic [23:0] sin_digits;
  logic [32:0] real_offset;
  logic [32:0] imaginary_offset;

  // rotators and the final sum
  logic [17:0]  real_floor [SAMPLES_PER_BEAT];
  logic         real_round [SAMPLES_PER_BEAT];
  logic [17:0]  imaginary_floor [SAMPLES_PER_BEAT];
  logic         imaginary_round [SAMPLES_PER_BEAT];
  logic [255:0] result;

  // output queue
  logic [255:0] queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [8:0]  sent;
  logic        pop;

  // Booth radix-4 digits {negative, two, one} of a Q1.15 value
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] padded;
    padded = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      booth_digits[3*j+2] = padded[2*j+2];
      booth_digits[3*j+1] = (padded[2*j+2] && !padded[2*j+1] && !padded[2*j]) || (!padded[2*j+2] && padded[2*j+1] && padded[2*j]);
      booth_digits[3*j] = padded[2*j+1] ^ padded[2*j];
    end
  endfunction

  // the +1 of each negated digit, at bit 2j
  function automatic logic [15:0] negations(input logic [23:0] digits, input logic invert);
    negations = 16'd0;
    for (int j = 0; j < 8; j++) begin
      negations[2*j] = digits[3*j+2] ^ invert;
    end
  endfunction

  // burst registers
  always_ff @(posedge clk) begin
    if (burst_start) begin
      info <= burst_info;
      burst_beats <= burst_info.long_window ? LONG_BEATS : SHORT_BEATS;
      second_first <= burst_info.long_window ? LONG_NR2_FIRST : SHORT_NR2_FIRST;
    end
  end

  assign beat_dest = info.stream;

  // issue against free queue places; a place freed this cycle counts
  assign issuing = summation_busy && issued != burst_beats;
  assign issue = issuing && (credits != 3'd0 || pop);

  always_comb begin
    if (info.numerology && nr_second) begin
      nr_zero_now = info.nr2_zero;
    end else begin
      nr_zero_now = info.nr1_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summation_busy <= 1'b0;
      credits <= 3'(QUEUE_DEPTH);
    end else begin
      if (burst_start) begin
        summation_busy <= 1'b1;
      end else if (pop && beat_last) begin
        summation_busy <= 1'b0;
      end
      credits <= credits - 3'(issue) + 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      issued <= 9'd0;
      nr_second <= 1'b0;
      lte_row <= burst_info.long_window ? LONG_LTE_START : SHORT_LTE_START;
      if (burst_info.numerology) begin
        nr_index <= {1'b0, burst_info.long_window ? LONG_NR1_START : SHORT_NR1_START};
      end else begin
        nr_index <= burst_info.long_window ? LONG_LTE_START : SHORT_LTE_START;
      end
    end else if (issue) begin
      issued <= issued + 9'd1;
      lte_row <= lte_row + 8'd1;
      if (!info.numerology) begin
        nr_index <= nr_index + 8'd1;
      end else if (issued + 9'd1 == second_first) begin
        nr_second <= 1'b1;
        nr_index <= {1'b0, NR2_START};
      end else begin
        nr_index <= {1'b0, nr_index[6:0] + 7'd1};
      end
    end
  end

  // frame request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      valid0 <= 1'b0;
    end else begin
      frame_read <= issue && !nr_zero_now;
      valid0 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      frame_read_frame <= info.nr_frame;
      if (info.numerology) begin
        frame_read_word <= {nr_second, nr_index[6:0], 1'b0};
      end else begin
        frame_read_word <= {nr_index, 1'b0};
      end
    end
    nr_zero0 <= nr_zero_now;
    lte_zero0 <= info.lte_zero;
    second0 <= nr_second;
    row0 <= lte_row;
  end

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      symbol_read <= 1'b0;
    end else begin
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      symbol_read <= valid2 && !lte_zero2;
    end
  end

  always_ff @(posedge clk) begin
    nr_zero1 <= nr_zero0;
    nr_zero2 <= nr_zero1;
    nr_zero3 <= nr_zero2;
    nr_zero4 <= nr_zero3;
    nr_zero5 <= nr_zero4;
    lte_zero1 <= lte_zero0;
    lte_zero2 <= lte_zero1;
    lte_zero3 <= lte_zero2;
    lte_zero4 <= lte_zero3;
    lte_zero5 <= lte_zero4;
    second1 <= second0;
    row1 <= row0;
    row2 <= row1;
    symbol_read_row <= row2;
  end

  // pipeline clock, running while a burst is in progress
  clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (summation_busy),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // phase of the beat whose samples arrive next cycle
  always_comb begin
    phase = second1 ? info.phase2 : info.phase1;
    cos_digits_next = booth_digits(phase[15:0]);
    sin_digits_next = booth_digits(phase[31:16]);
    real_offset_next = SIGN_OFFSET + {17'd0, negations(cos_digits_next, 1'b0)} + {17'd0, negations(sin_digits_next, 1'b1)};
    imaginary_offset_next = SIGN_OFFSET + {17'd0, negations(sin_digits_next, 1'b0)} + {17'd0, negations(cos_digits_next, 1'b0)};
  end

  always_ff @(posedge pipeline_clk) begin
    cos_digits <= cos_digits_next;
    sin_digits <= sin_digits_next;
    real_offset <= real_offset_next;
    imaginary_offset <= imaginary_offset_next;
  end

  // phase compensation
  for (genvar lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin : g_lane
    phase_rotator u_rotator (
      .clk             (pipeline_clk),
      .sample          (frame_read_data[32*lane +: 32]),
      .cos_digits      (cos_digits),
      .sin_digits      (sin_digits),
      .real_offset     (real_offset),
      .imaginary_offset(imaginary_offset),
      .real_floor      (real_floor[lane]),
      .real_round      (real_round[lane]),
      .imaginary_floor (imaginary_floor[lane]),
      .imaginary_round (imaginary_round[lane])
    );
  end

  // LTE plus rotated NR, saturated
  function automatic logic [15:0] add_saturate(
    input logic [15:0] lte,
    input logic [17:0] floor,
    input logic        round
  );
    logic [17:0] total;
    total = {{2{lte[15]}}, lte} + floor + 18'(round);
    if (!total[17] && total[16:15] != 2'b00) begin
      add_saturate = 16'h7fff;
    end else if (total[17] && total[16:15] != 2'b11) begin
      add_saturate = 16'h8000;
    end else begin
      add_saturate = total[15:0];
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < SAMPLES_PER_BEAT; lane++) begin
      logic [15:0] lte_i;
      logic [15:0] lte_q;
      logic [17:0] nr_i;
      logic [17:0] nr_q;
      logic        round_i;
      logic        round_q;
      lte_i = lte_zero5 ? 16'd0 : symbol_read_data[32*lane +: 16];
      lte_q = lte_zero5 ? 16'd0 : symbol_read_data[32*lane+16 +: 16];
      nr_i = nr_zero5 ? 18'd0 : real_floor[lane];
      nr_q = nr_zero5 ? 18'd0 : imaginary_floor[lane];
      round_i = !nr_zero5 && real_round[lane];
      round_q = !nr_zero5 && imaginary_round[lane];
      result[32*lane +: 16] = add_saturate(lte_i, nr_i, round_i);
      result[32*lane+16 +: 16] = add_saturate(lte_q, nr_q, round_q);
    end
  end

  // output queue; each place has its own clock gate, so a write needs no enable
  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    clock_gate u_place_gate (
      .clk        (clk),
      .enable     (valid5 && write_pointer == 3'(place)),
      .test_enable(scan_en),
      .gated_clk  (queue_clk[place])
    );

    logic [255:0] entry;

    always_ff @(posedge queue_clk[place]) begin
      entry <= result;
    end

    assign queue[place] = entry;
  end

  assign beat_valid = queue_count != 3'd0;
  assign beat_data = queue[read_pointer];
  assign beat_last = sent == burst_beats - 9'd1;
  assign pop = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (valid5) begin
        write_pointer <= (write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      queue_count <= queue_count + 3'(valid5) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      sent <= 9'd0;
    end else if (pop) begin
      sent <= sent + 9'd1;
    end
  end

endmodule
