// Schedule of the engine: frame regions, part records, jobs and bursts
// Each half of each frame (a quarter) is free, loading, loaded, a transform result,
// or natural-order NR data that a burst reads. Part records are queued in window order
// and taken one at a time: a loaded part is transformed, an LTE result unloaded, and
// after a group's last record its NR results are reordered and its burst started.
// We grant a region only while no pass or reorder runs and no pending transform or
// reorder could write it, so no wait depends on the ingress.
module sequencer
  import tx_ifft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // load region
  input  logic         load_request,
  input  logic         load_half_size,
  output logic         load_grant,
  output logic         load_frame,
  output logic         load_half,

  // part records
  input  logic         part_valid,
  input  part_info_t   part_info,
  output logic         part_ready,

  // bursts
  output logic         burst_start,
  output burst_info_t  burst_info,
  input  logic         summation_busy,

  // engine jobs
  output logic         job_start,
  output logic [1:0]   job_kind,
  output logic         job_size1024,
  output logic         job_source_frame,
  output logic         job_source_half,
  output logic         job_dest_frame,
  output logic         job_dest_half,
  input  logic         job_done,

  output logic         sequencer_busy
);

  localparam logic [1:0] JOB_PASSES = 2'd0;
  localparam logic [1:0] JOB_UNLOAD = 2'd1;
  localparam logic [1:0] JOB_REORDER = 2'd2;

  // one-hot, so that each test of a region is a single bit
  typedef enum logic [5:0] {
    FREE       = 6'b000001,
    LOADING    = 6'b000010,
    LOADED     = 6'b000100,
    RESULT_LTE = 6'b001000,
    RESULT_NR  = 6'b010000,
    NATURAL    = 6'b100000
  } region_t;

  typedef enum logic [7:0] {
    FETCH          = 8'b00000001,
    TRANSFORM_WAIT = 8'b00000010,
    TRANSFORM_RUN  = 8'b00000100,
    UNLOAD_WAIT    = 8'b00001000,
    UNLOAD_RUN     = 8'b00010000,
    REORDER_WAIT   = 8'b00100000,
    REORDER_RUN    = 8'b01000000,
    BURST_WAIT     = 8'b10000000
  } state_t;

  typedef struct packed {
    part_info_t info;
    logic       size1024;
  } record_t;

  localparam int DEPTH = 3;

  // quarter q is frame q[1], half q[0]
  region_t [3:0] quarter;
  logic          symbol_held;

  // open load
  logic          load_open;
  logic          load_open_frame;
  logic          load_open_half;
  logic          load_open_size1024;
  logic          next_frame;

  // record queue behind the current record
  record_t       records [DEPTH];
  logic [1:0]    head;
  logic [1:0]    tail;
  logic [1:0]    count;
  logic          current_valid;
  record_t       current;
  record_t       incoming;
  logic          push;
  logic          pop;
  logic          take;

  // group in progress
  state_t        state;
  logic          group_open;
  logic [2:0]    group_stream;
  logic          group_numerology;
  logic          group_long_window;
  logic [31:0]   group_phase1;
  logic [31:0]   group_phase2;
  logic          group_lte_done;
  logic [1:0]    group_nr_done;
  logic          group_nr_frame;
  logic          lte_result_frame;
  logic [1:0]    nr_pending;
  logic [1:0]    nr_frame;
  logic [1:0]    nr_half;
  logic [1:0]    nr_size1024;
  logic          reorder_part;

  // summation in progress
  logic          summation_running;
  logic          summation_running_q;
  logic          summation_frame_valid;
  logic          summation_frame;
  logic          summation_symbol;
  logic          summation_reads_frame;
  logic          summation_end;

  // decisions of the cycle
  logic          any_loading;
  logic          any_pending;
  logic          current_loaded;
  logic          current_lte;
  logic          current_part2;
  logic          source_frame;
  logic          source_half;
  logic          scratch_free;
  logic          scratch_free_q;
  logic          waited;
  logic          transform_go;
  logic          unload_go;
  logic [1:0]    reorder_dest_quarter;
  logic          reorder_go;
  logic          reorder_dest_free;
  logic          reorder_dest_free_q;
  logic          burst_go;
  logic          grant_blocked;
  logic [1:0]    frame_free;
  logic [3:0]    quarter_open;
  logic [3:0]    quarter_paired;
  logic          grant_go;
  logic          grant_frame;
  logic          grant_half;

  function automatic logic pending_state(input region_t state_value);
    return state_value == LOADED || state_value == RESULT_NR;
  endfunction

  // Record queue. The record in progress sits in its own register, which the queue
  // feeds; the queue's write does not wait for the processor's decision.
  assign part_ready = count != 2'(DEPTH);
  assign push = part_valid && part_ready;
  assign take = (pop || !current_valid) && count != 2'd0;

  always_comb begin
    incoming.info = part_info;
    incoming.size1024 = part_info.granted & load_open_size1024;
  end

  always_ff @(posedge clk) begin
    if (push) begin
      records[tail] <= incoming;
    end
    if (take) begin
      current <= records[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      current_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (take) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
      count <= count + 2'(push) - 2'(take);
      if (take) begin
        current_valid <= 1'b1;
      end else if (pop) begin
        current_valid <= 1'b0;
      end
    end
  end

  // summation
  assign summation_running = burst_start | summation_busy;
  assign summation_reads_frame = summation_running && summation_frame_valid;
  assign summation_end = summation_running_q && !summation_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summation_running_q <= 1'b0;
    end else begin
      summation_running_q <= summation_running;
    end
  end

  // current record
  always_comb begin
    current_loaded = current.info.granted && !current.info.zero;
    current_lte = current.info.part == PART_LTE;
    current_part2 = current.info.part == PART_NR2;
    source_frame = current.info.frame;
    source_half = current.size1024 & current.info.half;
    any_loading = 1'b0;
    any_pending = 1'b0;
    for (int q = 0; q < 4; q++) begin
      any_loading |= quarter[q] == LOADING;
      any_pending |= pending_state(quarter[q]);
    end
  end

  // Transform: the other frame (its half at 1,024 points) must be free. A first
  // 1,024-point NR part waits for the record after it, so that the second part of
  // the pair is loaded into the other half before the passes take the banks.
  // The region tests are registered and used from the second cycle of a wait on;
  // a grant in between shows as a load still open, which the start checks as is.
  always_comb begin
    if (current.size1024) begin
      scratch_free = quarter[{~source_frame, source_half}] == FREE;
    end else begin
      scratch_free = quarter[{~source_frame, 1'b0}] == FREE && quarter[{~source_frame, 1'b1}] == FREE;
    end
    reorder_part = !nr_pending[0];
    reorder_dest_quarter = {~nr_frame[reorder_part], reorder_part};
    if (nr_size1024[reorder_part]) begin
      reorder_dest_free = quarter[reorder_dest_quarter] == FREE;
    end else begin
      reorder_dest_free = quarter[{~nr_frame[reorder_part], 1'b0}] == FREE
                        && quarter[{~nr_frame[reorder_part], 1'b1}] == FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= 1'b0;
    end else begin
      waited <= (state == TRANSFORM_WAIT || state == REORDER_WAIT) && !transform_go && !reorder_go;
    end
  end

  always_ff @(posedge clk) begin
    scratch_free_q <= scratch_free;
    reorder_dest_free_q <= reorder_dest_free;
  end

  assign transform_go = state == TRANSFORM_WAIT && waited && scratch_free_q && !any_loading
                      && !summation_reads_frame
                      && (!current.size1024 || current.info.group_last || count != 2'd0
                          || (load_request && !load_half_size));

  // Unload: the symbol buffer must be free, and the shared read register too.
  assign unload_go = state == UNLOAD_WAIT && !symbol_held && !summation_reads_frame;

  // Reorder of the first NR result still pending, into the other frame, half = part
  assign reorder_go = state == REORDER_WAIT && waited && reorder_dest_free_q && !any_loading
                    && !summation_reads_frame;

  assign burst_go = state == BURST_WAIT && !summation_running;

  // Grants
  // A 2,048-point part takes a whole free frame while no transform or reorder is
  // pending. A 1,024-point part takes a free half whose frame holds no natural data
  // and whose other frame has no pending work, and it joins the half of a pending
  // 1,024-point part where there is one, so a pair ends in one frame.
  always_comb begin
    // The record of a granted part must find room in the queue, or the load would stay
    // open and block the transforms that free the queue. Records before the part are
    // all in by the time of its request, so no grant while one is still offered.
    grant_blocked = !load_request || any_loading || load_grant || part_valid || count == 2'(DEPTH)
                  || state == TRANSFORM_RUN || state == REORDER_RUN || transform_go || reorder_go;
    for (int f = 0; f < 2; f++) begin
      frame_free[f] = quarter[2 * f] == FREE && quarter[2 * f + 1] == FREE && !any_pending;
    end
    for (int q = 0; q < 4; q++) begin
      quarter_open[q] = quarter[q] == FREE
                      && (quarter[q ^ 1] == FREE || pending_state(quarter[q ^ 1]))
                      && !pending_state(quarter[q ^ 2]) && !pending_state(quarter[q ^ 3]);
      quarter_paired[q] = quarter_open[q] && pending_state(quarter[q ^ 1]);
    end
    grant_frame = 1'b0;
    grant_half = 1'b0;
    grant_go = 1'b0;
    if (!load_half_size) begin
      if (frame_free[next_frame]) begin
        grant_go = 1'b1;
        grant_frame = next_frame;
      end else if (frame_free[~next_frame]) begin
        grant_go = 1'b1;
        grant_frame = ~next_frame;
      end
    end else if (|quarter_paired) begin
      grant_go = 1'b1;
      for (int q = 3; q >= 0; q--) begin
        if (quarter_paired[q]) begin
          {grant_frame, grant_half} = 2'(q);
        end
      end
    end else if (|quarter_open) begin
      grant_go = 1'b1;
      for (int q = 3; q >= 0; q--) begin
        if (quarter_open[q]) begin
          {grant_frame, grant_half} = 2'(q);
        end
      end
    end
    grant_go &= !grant_blocked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_grant <= 1'b0;
      load_open <= 1'b0;
      next_frame <= 1'b0;
    end else begin
      load_grant <= grant_go;
      if (grant_go) begin
        load_open <= 1'b1;
        if (!load_half_size) begin
          next_frame <= ~grant_frame;
        end
      end else if (push && part_info.granted) begin
        load_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_go) begin
      load_frame <= grant_frame;
      load_half <= grant_half & load_half_size;
      load_open_frame <= grant_frame;
      load_open_half <= grant_half & load_half_size;
      load_open_size1024 <= load_half_size;
    end
  end

  // jobs, registered on their way to the read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= transform_go || unload_go || reorder_go;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_go) begin
      job_kind <= JOB_UNLOAD;
      job_size1024 <= 1'b0;
      job_source_frame <= lte_result_frame;
      job_source_half <= 1'b0;
      job_dest_frame <= ~lte_result_frame;
      job_dest_half <= 1'b0;
    end else if (reorder_go) begin
      job_kind <= JOB_REORDER;
      job_size1024 <= nr_size1024[reorder_part];
      job_source_frame <= nr_frame[reorder_part];
      job_source_half <= nr_half[reorder_part];
      job_dest_frame <= ~nr_frame[reorder_part];
      job_dest_half <= reorder_part;
    end else begin
      job_kind <= JOB_PASSES;
      job_size1024 <= current.size1024;
      job_source_frame <= source_frame;
      job_source_half <= source_half;
      job_dest_frame <= ~source_frame;
      job_dest_half <= 1'b0;
    end
  end

  assign pop = (state == FETCH && current_valid && !current_loaded)
             || (state == TRANSFORM_RUN && job_done && !current_lte)
             || (state == UNLOAD_RUN && job_done);

  // Record flow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FETCH;
      group_open <= 1'b0;
      group_lte_done <= 1'b0;
      group_nr_done <= '0;
      nr_pending <= '0;
      burst_start <= 1'b0;
    end else begin
      burst_start <= 1'b0;
      case (state)
        TRANSFORM_WAIT: begin
          if (transform_go) begin
            state <= TRANSFORM_RUN;
          end
        end
        TRANSFORM_RUN: begin
          if (job_done) begin
            if (current_lte) begin
              state <= UNLOAD_WAIT;
            end else begin
              nr_pending[current_part2] <= 1'b1;
              if (current.info.group_last) begin
                state <= REORDER_WAIT;
              end else begin
                state <= FETCH;
              end
            end
          end
        end
        UNLOAD_WAIT: begin
          if (unload_go) begin
            state <= UNLOAD_RUN;
          end
        end
        UNLOAD_RUN: begin
          if (job_done) begin
            group_lte_done <= 1'b1;
            if (current.info.group_last) begin
              state <= (|nr_pending) ? REORDER_WAIT : BURST_WAIT;
            end else begin
              state <= FETCH;
            end
          end
        end
        REORDER_WAIT: begin
          if (reorder_go) begin
            state <= REORDER_RUN;
          end
        end
        REORDER_RUN: begin
          if (job_done) begin
            nr_pending[reorder_part] <= 1'b0;
            group_nr_done[reorder_part] <= 1'b1;
            if (nr_pending == 2'b11) begin
              state <= REORDER_WAIT;
            end else begin
              state <= BURST_WAIT;
            end
          end
        end
        BURST_WAIT: begin
          if (burst_go) begin
            burst_start <= 1'b1;
            group_open <= 1'b0;
            group_lte_done <= 1'b0;
            group_nr_done <= '0;
            state <= FETCH;
          end
        end
        // FETCH, and any code that reset has not yet cleared
        default: begin
          if (current_valid) begin
            group_open <= 1'b1;
            if (current_loaded) begin
              state <= TRANSFORM_WAIT;
            end else if (current.info.group_last) begin
              state <= (|nr_pending) ? REORDER_WAIT : BURST_WAIT;
            end
          end
        end
      endcase
    end
  end

  // Group fields come from every record; the phase only from NR parts.
  always_ff @(posedge clk) begin
    if (state == FETCH && current_valid) begin
      group_stream <= current.info.stream;
      group_numerology <= current.info.numerology;
      group_long_window <= current.info.symbol == 4'd0 || current.info.symbol == 4'd7;
      if (current.info.part == PART_NR1) begin
        group_phase1 <= current.info.phase;
      end
      if (current.info.part == PART_NR2) begin
        group_phase2 <= current.info.phase;
      end
    end
    if (state == TRANSFORM_RUN && job_done) begin
      if (current_lte) begin
        lte_result_frame <= ~source_frame;
      end else begin
        nr_frame[current_part2] <= current.size1024 ? source_frame : ~source_frame;
        nr_half[current_part2] <= source_half;
        nr_size1024[current_part2] <= current.size1024;
      end
    end
    if (reorder_go) begin
      group_nr_frame <= ~nr_frame[reorder_part];
    end
  end

  // Regions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter <= {4{FREE}};
      symbol_held <= 1'b0;
      summation_frame_valid <= 1'b0;
      summation_frame <= 1'b0;
      summation_symbol <= 1'b0;
    end else begin
      // end of a burst: its natural data and the symbol buffer are free again
      if (summation_end) begin
        for (int q = 0; q < 4; q++) begin
          if (summation_frame_valid && q[1] == summation_frame && quarter[q] == NATURAL) begin
            quarter[q] <= FREE;
          end
        end
        if (summation_symbol) begin
          symbol_held <= 1'b0;
        end
      end

      // grant and record of a load
      if (grant_go) begin
        quarter[{grant_frame, grant_half}] <= LOADING;
        if (!load_half_size) begin
          quarter[{grant_frame, 1'b1}] <= LOADING;
        end
      end
      if (push && part_info.granted) begin
        for (int q = 0; q < 4; q++) begin
          if (q[1] == load_open_frame && (!load_open_size1024 || q[0] == load_open_half)) begin
            quarter[q] <= part_info.zero ? FREE : LOADED;
          end
        end
      end

      // transform done: a 2,048-point result lands in the other frame
      if (state == TRANSFORM_RUN && job_done) begin
        if (current.size1024) begin
          quarter[{source_frame, source_half}] <= RESULT_NR;
        end else begin
          quarter[{source_frame, 1'b0}] <= FREE;
          quarter[{source_frame, 1'b1}] <= FREE;
          quarter[{~source_frame, 1'b0}] <= current_lte ? RESULT_LTE : RESULT_NR;
          quarter[{~source_frame, 1'b1}] <= current_lte ? RESULT_LTE : RESULT_NR;
        end
      end

      // unload done
      if (state == UNLOAD_RUN && job_done) begin
        quarter[{lte_result_frame, 1'b0}] <= FREE;
        quarter[{lte_result_frame, 1'b1}] <= FREE;
        symbol_held <= 1'b1;
      end

      // reorder: the destination is natural data from its start, the source free at its end
      if (reorder_go) begin
        quarter[reorder_dest_quarter] <= NATURAL;
        if (!nr_size1024[reorder_part]) begin
          quarter[reorder_dest_quarter ^ 2'd1] <= NATURAL;
        end
      end
      if (state == REORDER_RUN && job_done) begin
        quarter[{nr_frame[reorder_part], nr_half[reorder_part]}] <= FREE;
        if (!nr_size1024[reorder_part]) begin
          quarter[{nr_frame[reorder_part], ~nr_half[reorder_part]}] <= FREE;
        end
      end

      // burst start: the summation holds the natural frame and the symbol buffer
      if (burst_go) begin
        summation_frame_valid <= |group_nr_done;
        summation_frame <= group_nr_frame;
        summation_symbol <= group_lte_done;
      end
    end
  end

  // burst record
  always_ff @(posedge clk) begin
    if (burst_go) begin
      burst_info.stream <= group_stream;
      burst_info.long_window <= group_long_window;
      burst_info.numerology <= group_numerology;
      burst_info.lte_zero <= !group_lte_done;
      burst_info.nr1_zero <= !group_nr_done[0];
      burst_info.nr2_zero <= !group_nr_done[1];
      burst_info.phase1 <= group_phase1;
      burst_info.phase2 <= group_phase2;
      burst_info.nr_frame <= group_nr_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequencer_busy <= 1'b0;
    end else begin
      sequencer_busy <= current_valid || state != FETCH || group_open || load_open || burst_start;
    end
  end

  // Record checks
  a_record_of_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push && part_info.granted |-> load_open && part_info.frame == load_open_frame
                                  && (!load_open_size1024 || part_info.half == load_open_half));
  a_record_size: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push && part_info.granted && !part_info.zero
    |-> load_open_size1024 == (part_info.part != PART_LTE && part_info.numerology));

endmodule
