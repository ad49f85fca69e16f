// Bank and twiddle reads of the engine's jobs, one group or pair a cycle
// A transform runs its passes back to back: pass p reads words m and m + N/2 for group
// m with the twiddle word one cycle ahead, and the next pass starts once the last write
// of this one has reached its bank. At three lanes every third read is followed by a
// gap, and passes 0 and 1 of a 1,024-point transform take two cycles a group for their
// two twiddle words. An unload or reorder reads sets of eight words as four pairs.
module read_issue #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // job
  input  logic       job_start,
  input  logic [1:0] job_kind,
  input  logic       job_size1024,
  input  logic       job_source_frame,
  input  logic       job_source_half,
  input  logic       job_dest_frame,
  input  logic       job_dest_half,
  output logic       job_done,

  // twiddle read, taken at the next edge
  output logic       twiddle_read,
  output logic [7:0] twiddle_address,

  // bank read, taken at the next edge
  output logic       engine_read,
  output logic       engine_read_frame,
  output logic [7:0] engine_read_row0,
  output logic [7:0] engine_read_row1,
  output logic       engine_read_swap,

  // pass tag of the read
  output logic       pass_read,
  output logic       pass_write_frame,
  output logic [7:0] pass_write_row,
  output logic [1:0] pass_select_lane0,
  output logic [3:0] pass_select_lane1,
  output logic [1:0] pass_select_lane2,
  output logic [2:0] pass_select_lane3,

  // transpose tag of the read
  output logic       transpose_read,
  output logic [1:0] transpose_pair,
  output logic [5:0] transpose_set,
  output logic       transpose_size1024,
  output logic       transpose_unload,
  output logic       transpose_dest_frame,
  output logic       transpose_dest_half
);

  localparam logic [1:0] JOB_PASSES = 2'd0;
  localparam logic [1:0] JOB_UNLOAD = 2'd1;

  // A pass's last write reaches its bank LATENCY edges after its last read, so the
  // next pass reads LATENCY + 1 cycles after it. A transpose writes up to 7 edges late.
  localparam int LATENCY = (LANES == 3) ? 9 : 8;
  localparam logic [3:0] PASS_DRAIN = 4'(LATENCY - 1);
  localparam logic [3:0] TRANSPOSE_DRAIN = 4'd8;

  logic       active;
  logic       issuing;
  logic [1:0] kind;
  logic       size1024;
  logic       source_frame;
  logic       source_half;
  logic       dest_frame;
  logic       dest_half;
  logic [3:0] pass;
  logic [7:0] group;
  logic       slot;
  logic [1:0] run;
  logic [3:0] drain;

  logic       two_cycle;
  logic       last_pass;
  logic       last_group;
  logic       gap;
  logic       issue_read;
  logic       issue_twiddle;
  logic [7:0] pass_mask;
  logic [7:0] next_twiddle_address;
  logic [8:0] first_word;
  logic [7:0] second_row;
  logic       restart;

  // read stage 0 (the twiddle's cycle)
  logic       read_q;
  logic       read_pass_q;
  logic       read_frame_q;
  logic [8:0] first_word_q;
  logic [7:0] second_row_q;
  logic       first_bank;
  logic       write_frame_q;
  logic [7:0] write_row_q;
  logic [10:0] twiddle_select_q;
  logic [1:0] pair_q;
  logic [5:0] set_q;
  logic       size1024_q;
  logic       unload_q;
  logic       dest_frame_q;
  logic       dest_half_q;

  // schedule of the cycle
  always_comb begin
    two_cycle = size1024 && pass < 4'd2;
    last_pass = pass == (size1024 ? 4'd9 : 4'd10);
    last_group = group == (size1024 ? 8'd127 : 8'd255);
    gap = LANES == 3 && kind == JOB_PASSES && !two_cycle && run == 2'd3;
    if (kind == JOB_PASSES) begin
      issue_twiddle = active && issuing && !gap;
      issue_read = active && issuing && !gap && (!two_cycle || slot);
    end else begin
      issue_twiddle = 1'b0;
      issue_read = active && issuing;
    end
    restart = active && !issuing && kind == JOB_PASSES && !last_pass
            && (drain == 4'd0 || (size1024 && pass < 4'd1 && drain == 4'd1));
  end

  // Twiddle word: m, or m with its low p - 2 bits cleared; 2m and 2m + 1 at 1,024 points
  always_comb begin
    pass_mask = (pass < 4'd2) ? 8'hff : 8'hff << (pass - 4'd2);
    if (!size1024) begin
      next_twiddle_address = group & pass_mask;
    end else if (two_cycle) begin
      next_twiddle_address = {group[6:0], slot};
    end else begin
      next_twiddle_address = {group[6:0] & pass_mask[6:0], 1'b0};
    end
  end

  // First word and the other word's row: a pass group m, or pair j of set n (word bits {j + 4w, n})
  always_comb begin
    if (kind == JOB_PASSES) begin
      if (size1024) begin
        first_word = {source_half, 1'b0, group[6:0]};
        second_row = {source_half, 1'b1, group[6:1]};
      end else begin
        first_word = {1'b0, group};
        second_row = {1'b1, group[7:1]};
      end
    end else begin
      if (size1024) begin
        first_word = {source_half, 1'b0, group[1:0], group[6:2]};
        second_row = {source_half, 1'b1, group[1:0], group[6:3]};
      end else begin
        first_word = {1'b0, group[1:0], group[7:2]};
        second_row = {1'b1, group[1:0], group[7:3]};
      end
    end
  end

  // job and pass counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      job_done <= 1'b0;
      kind <= JOB_PASSES;
      size1024 <= 1'b0;
      source_frame <= 1'b0;
      source_half <= 1'b0;
      dest_frame <= 1'b0;
      dest_half <= 1'b0;
      pass <= '0;
      group <= '0;
      slot <= 1'b0;
      run <= '0;
      drain <= '0;
    end else begin
      job_done <= 1'b0;
      if (job_start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        kind <= job_kind;
        size1024 <= job_size1024;
        source_frame <= job_source_frame;
        source_half <= job_source_half;
        dest_frame <= job_dest_frame;
        dest_half <= job_dest_half;
        pass <= '0;
        group <= '0;
        slot <= 1'b0;
        run <= '0;
      end else if (active && issuing) begin
        if (gap) begin
          run <= '0;
        end else if (kind == JOB_PASSES && two_cycle && !slot) begin
          slot <= 1'b1;
        end else begin
          slot <= 1'b0;
          run <= run + 2'd1;
          group <= group + 8'd1;
          if (last_group) begin
            issuing <= 1'b0;
            drain <= (kind == JOB_PASSES) ? PASS_DRAIN : TRANSPOSE_DRAIN;
          end
        end
      end else if (active) begin
        if (drain != 4'd0) begin
          drain <= drain - 4'd1;
        end
        if (restart) begin
          issuing <= 1'b1;
          pass <= pass + 4'd1;
          source_frame <= ~source_frame;
          group <= '0;
          slot <= 1'b0;
          run <= '0;
        end else if (drain == 4'd0) begin
          active <= 1'b0;
          job_done <= 1'b1;
        end
      end
    end
  end

  // stage 0: twiddle read out, bank read prepared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_read <= 1'b0;
      read_q <= 1'b0;
    end else begin
      twiddle_read <= issue_twiddle;
      read_q <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_address <= next_twiddle_address;
    read_pass_q <= kind == JOB_PASSES;
    read_frame_q <= source_frame;
    first_word_q <= first_word;
    second_row_q <= second_row;
    write_frame_q <= ~source_frame;
    write_row_q <= size1024 ? {source_half, group[6:0]} : group;
    // twiddle source of each lane, as twiddle_select lists them
    if (size1024 && pass == 4'd0) begin
      twiddle_select_q <= {3'b010, 2'b10, 4'b0100, 2'b10};
    end else if (size1024 && pass == 4'd1) begin
      twiddle_select_q <= {3'b100, 2'b10, 4'b1000, 2'b10};
    end else if (pass == 4'd0) begin
      twiddle_select_q <= {3'b001, 2'b01, 4'b0001, 2'b01};
    end else if (pass == 4'd1) begin
      twiddle_select_q <= {3'b010, 2'b01, 4'b0010, 2'b01};
    end else begin
      twiddle_select_q <= {3'b100, 2'b10, 4'b0010, 2'b01};
    end
    pair_q <= group[1:0];
    set_q <= size1024 ? {1'b0, group[6:2]} : group[7:2];
    size1024_q <= size1024;
    unload_q <= kind == JOB_UNLOAD;
    dest_frame_q <= dest_frame;
    dest_half_q <= dest_half;
  end

  // stage 1: bank read out, rows in bank order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_read <= 1'b0;
      pass_read <= 1'b0;
      transpose_read <= 1'b0;
    end else begin
      engine_read <= read_q;
      pass_read <= read_q && read_pass_q;
      transpose_read <= read_q && !read_pass_q;
    end
  end

  assign first_bank = first_word_q[0] ^ first_word_q[7] ^ first_word_q[8];

  always_ff @(posedge clk) begin
    engine_read_frame <= read_frame_q;
    engine_read_swap <= first_bank;
    engine_read_row0 <= first_bank ? second_row_q : first_word_q[8:1];
    engine_read_row1 <= first_bank ? first_word_q[8:1] : second_row_q;
    pass_write_frame <= write_frame_q;
    pass_write_row <= write_row_q;
    {pass_select_lane3, pass_select_lane2, pass_select_lane1, pass_select_lane0} <= twiddle_select_q;
    transpose_pair <= pair_q;
    transpose_set <= set_q;
    transpose_size1024 <= size1024_q;
    transpose_unload <= unload_q;
    transpose_dest_frame <= dest_frame_q;
    transpose_dest_half <= dest_half_q;
  end

endmodule
