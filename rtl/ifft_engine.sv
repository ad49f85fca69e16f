// IFFT engine: sequencer, read issue, memory ports, lanes and transpose
// A pass read taken by the banks at edge 0 returns at edge 1, meets its twiddles at
// the lanes at edge 2 and is written at edge 8, or 9 at three lanes where the gearbox
// holds part of each group for a cycle. Tags travel with each read and carry the write
// row, the twiddle choice and the transpose slot. The lanes run on a gated clock while
// any pass read is in flight.
module ifft_engine
  import tx_ifft_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // load region and load beats
  input  logic                 load_request,
  input  logic                 load_half_size,
  output logic                 load_grant,
  output logic                 load_frame,
  output logic                 load_half,
  input  logic                 load_valid,
  input  logic [8:0]           load_word,
  input  logic [255:0]         load_data,
  input  logic                 load_frame_out,

  // part records
  input  logic                 part_valid,
  input  part_info_t           part_info,
  output logic                 part_ready,

  // summation
  output logic                 burst_start,
  output burst_info_t          burst_info,
  input  logic                 summation_busy,
  input  logic                 frame_read,
  input  logic                 frame_read_frame,
  input  logic [8:0]           frame_read_word,
  output logic [255:0]         frame_read_data,
  input  logic                 symbol_read,
  input  logic [7:0]           symbol_read_row,
  output logic [255:0]         symbol_read_data,

  // twiddle table and status
  input  logic                 twiddle_write,
  input  logic [7:0]           twiddle_write_address,
  input  logic [127:0]         twiddle_write_data,
  output logic                 sequencer_busy,

  // memories
  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [3:0][7:0]      bank_address,
  output logic [3:0][127:0]    bank_write_data,
  input  logic [3:0][127:0]    bank_read_data,
  output logic                 twiddle_memory_enable,
  output logic                 twiddle_memory_write,
  output logic [7:0]           twiddle_memory_address,
  output logic [127:0]         twiddle_memory_write_data,
  input  logic [127:0]         twiddle_memory_read_data,
  output logic                 symbol_memory_enable,
  output logic                 symbol_memory_write,
  output logic [7:0]           symbol_memory_address,
  output logic [255:0]         symbol_memory_write_data,
  input  logic [255:0]         symbol_memory_read_data
);

  // Edges from a pass read at the banks to its write at the banks
  localparam int LATENCY = (LANES == 3) ? 9 : 8;

  // jobs
  logic         job_start;
  logic [1:0]   job_kind;
  logic         job_size1024;
  logic         job_source_frame;
  logic         job_source_half;
  logic         job_dest_frame;
  logic         job_dest_half;
  logic         job_done;

  // reads
  logic         twiddle_read;
  logic [7:0]   twiddle_address;
  logic         engine_read;
  logic         engine_read_frame;
  logic [7:0]   engine_read_row0;
  logic [7:0]   engine_read_row1;
  logic         engine_read_swap;
  logic         pass_read;
  logic         pass_write_frame;
  logic [7:0]   pass_write_row;
  logic [1:0]   pass_select_lane0;
  logic [3:0]   pass_select_lane1;
  logic [1:0]   pass_select_lane2;
  logic [2:0]   pass_select_lane3;
  logic         transpose_read;
  logic [1:0]   transpose_pair;
  logic [5:0]   transpose_set;
  logic         transpose_size1024;
  logic         transpose_unload;
  logic         transpose_dest_frame;
  logic         transpose_dest_half;
  logic [255:0] read_data;
  logic [127:0] twiddle_data;
  logic [63:0]  twiddle_previous;

  // tags, index = cycles after the read's issue to the banks
  logic [LATENCY-1:1] pass_valid;
  logic [LATENCY-1:1] pass_frame;
  logic [7:0]         pass_row [LATENCY-1:1];
  logic [1:0]         select_lane0;
  logic [3:0]         select_lane1;
  logic [1:0]         select_lane2;
  logic [2:0]         select_lane3;
  logic [2:1]         fill_valid;
  logic [1:0]         fill_pair [2:1];
  logic [5:0]         fill_set [2:1];
  logic [2:1]         fill_size1024;
  logic [2:1]         fill_unload;
  logic [2:1]         fill_dest_frame;
  logic [2:1]         fill_dest_half;

  // data path
  logic               lane_clk;
  logic               lane_enable;
  logic [3:0][31:0]   group_a;
  logic [3:0][31:0]   group_b;
  logic [3:0][31:0]   group_twiddle;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_twiddle;
  logic [LANES-1:0][31:0] result_even;
  logic [LANES-1:0][31:0] result_odd;
  logic               pass_write;
  logic               pass_write_frame_out;
  logic [7:0]         pass_write_row_out;
  logic [255:0]       pass_write_data;
  logic               reorder_write;
  logic               reorder_write_frame;
  logic [7:0]         reorder_write_row;
  logic               unload_write;
  logic [7:0]         unload_write_row;
  logic [255:0]       transpose_data;
  logic               engine_write;
  logic               engine_write_frame;
  logic [7:0]         engine_write_row;
  logic [255:0]       engine_write_data;

  sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_request    (load_request),
    .load_half_size  (load_half_size),
    .load_grant      (load_grant),
    .load_frame      (load_frame),
    .load_half       (load_half),
    .part_valid      (part_valid),
    .part_info       (part_info),
    .part_ready      (part_ready),
    .burst_start     (burst_start),
    .burst_info      (burst_info),
    .summation_busy  (summation_busy),
    .job_start       (job_start),
    .job_kind        (job_kind),
    .job_size1024    (job_size1024),
    .job_source_frame(job_source_frame),
    .job_source_half (job_source_half),
    .job_dest_frame  (job_dest_frame),
    .job_dest_half   (job_dest_half),
    .job_done        (job_done),
    .sequencer_busy  (sequencer_busy)
  );

  read_issue #(
    .LANES(LANES)
  ) u_read_issue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .job_start           (job_start),
    .job_kind            (job_kind),
    .job_size1024        (job_size1024),
    .job_source_frame    (job_source_frame),
    .job_source_half     (job_source_half),
    .job_dest_frame      (job_dest_frame),
    .job_dest_half       (job_dest_half),
    .job_done            (job_done),
    .twiddle_read        (twiddle_read),
    .twiddle_address     (twiddle_address),
    .engine_read         (engine_read),
    .engine_read_frame   (engine_read_frame),
    .engine_read_row0    (engine_read_row0),
    .engine_read_row1    (engine_read_row1),
    .engine_read_swap    (engine_read_swap),
    .pass_read           (pass_read),
    .pass_write_frame    (pass_write_frame),
    .pass_write_row      (pass_write_row),
    .pass_select_lane0   (pass_select_lane0),
    .pass_select_lane1   (pass_select_lane1),
    .pass_select_lane2   (pass_select_lane2),
    .pass_select_lane3   (pass_select_lane3),
    .transpose_read      (transpose_read),
    .transpose_pair      (transpose_pair),
    .transpose_set       (transpose_set),
    .transpose_size1024  (transpose_size1024),
    .transpose_unload    (transpose_unload),
    .transpose_dest_frame(transpose_dest_frame),
    .transpose_dest_half (transpose_dest_half)
  );

  bank_mux u_bank_mux (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .engine_read              (engine_read),
    .engine_read_frame        (engine_read_frame),
    .engine_read_row0         (engine_read_row0),
    .engine_read_row1         (engine_read_row1),
    .engine_read_swap         (engine_read_swap),
    .engine_write             (engine_write),
    .engine_write_frame       (engine_write_frame),
    .engine_write_row         (engine_write_row),
    .engine_write_data        (engine_write_data),
    .engine_twiddle_read      (twiddle_read),
    .engine_twiddle_address   (twiddle_address),
    .engine_symbol_write      (unload_write),
    .engine_symbol_row        (unload_write_row),
    .engine_symbol_data       (transpose_data),
    .read_data                (read_data),
    .twiddle_data             (twiddle_data),
    .twiddle_previous         (twiddle_previous),
    .load_valid               (load_valid),
    .load_word                (load_word),
    .load_data                (load_data),
    .load_frame_out           (load_frame_out),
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

  // pass tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= '0;
    end else begin
      pass_valid <= {pass_valid[LATENCY-2:1], pass_read};
    end
  end

  always_ff @(posedge clk) begin
    pass_frame <= {pass_frame[LATENCY-2:1], pass_write_frame};
    pass_row[1] <= pass_write_row;
    for (int stage = 2; stage < LATENCY; stage++) begin
      pass_row[stage] <= pass_row[stage - 1];
    end
    select_lane0 <= pass_select_lane0;
    select_lane1 <= pass_select_lane1;
    select_lane2 <= pass_select_lane2;
    select_lane3 <= pass_select_lane3;
  end

  // transpose tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= {fill_valid[1], transpose_read};
    end
  end

  always_ff @(posedge clk) begin
    fill_pair[1] <= transpose_pair;
    fill_pair[2] <= fill_pair[1];
    fill_set[1] <= transpose_set;
    fill_set[2] <= fill_set[1];
    fill_size1024 <= {fill_size1024[1], transpose_size1024};
    fill_unload <= {fill_unload[1], transpose_unload};
    fill_dest_frame <= {fill_dest_frame[1], transpose_dest_frame};
    fill_dest_half <= {fill_dest_half[1], transpose_dest_half};
  end

  // lane clock
  assign lane_enable = |pass_valid;

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  twiddle_select u_twiddle_select (
    .clk             (lane_clk),
    .twiddle_word    (twiddle_data),
    .twiddle_previous(twiddle_previous),
    .select_lane0    (select_lane0),
    .select_lane1    (select_lane1),
    .select_lane2    (select_lane2),
    .select_lane3    (select_lane3),
    .lane_twiddle    (group_twiddle)
  );

  read_shuffle u_read_shuffle (
    .clk      (lane_clk),
    .read_data(read_data),
    .sample_a (group_a),
    .sample_b (group_b)
  );

  if (LANES == 3) begin : g_gearbox

    gearbox u_gearbox (
      .clk          (clk),
      .lane_clk     (lane_clk),
      .rst_n        (rst_n),
      .arrival      (pass_valid[3]),
      .group_a      (group_a),
      .group_b      (group_b),
      .group_twiddle(group_twiddle),
      .lane_a       (lane_a),
      .lane_b       (lane_b),
      .lane_twiddle (lane_twiddle)
    );

  end else begin : g_direct

    assign lane_a = group_a;
    assign lane_b = group_b;
    assign lane_twiddle = group_twiddle;

  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    butterfly_lane u_lane (
      .clk        (lane_clk),
      .sample_a   (lane_a[lane]),
      .sample_b   (lane_b[lane]),
      .twiddle    (lane_twiddle[lane]),
      .result_even(result_even[lane]),
      .result_odd (result_odd[lane])
    );
  end

  write_shuffle #(
    .LANES(LANES)
  ) u_write_shuffle (
    .clk        (clk),
    .lane_clk   (lane_clk),
    .rst_n      (rst_n),
    .result_even(result_even),
    .result_odd (result_odd),
    .group_valid(pass_valid[LATENCY-1]),
    .group_frame(pass_frame[LATENCY-1]),
    .group_row  (pass_row[LATENCY-1]),
    .write_valid(pass_write),
    .write_frame(pass_write_frame_out),
    .write_row  (pass_write_row_out),
    .write_data (pass_write_data)
  );

  transpose u_transpose (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fill             (fill_valid[2]),
    .fill_pair        (fill_pair[2]),
    .fill_set         (fill_set[2]),
    .fill_size1024    (fill_size1024[2]),
    .fill_unload      (fill_unload[2]),
    .fill_dest_frame  (fill_dest_frame[2]),
    .fill_dest_half   (fill_dest_half[2]),
    .read_data        (read_data),
    .symbol_write     (unload_write),
    .symbol_write_row (unload_write_row),
    .frame_write      (reorder_write),
    .frame_write_frame(reorder_write_frame),
    .frame_write_row  (reorder_write_row),
    .write_data       (transpose_data)
  );

  // pass and reorder writes share the engine's write port
  assign engine_write = pass_write | reorder_write;
  assign engine_write_frame = pass_write ? pass_write_frame_out : reorder_write_frame;
  assign engine_write_row = pass_write ? pass_write_row_out : reorder_write_row;
  assign engine_write_data = pass_write ? pass_write_data : transpose_data;

  // Read to write: each pass read is written LATENCY cycles later, at most 10,
  // into the other frame at row m, and no pass write comes without its read.
  // Both are checked only where rst_n was high in every cycle from the read to
  // the write, since a core reset drops the reads in flight.
  a_latency_limit: assert property (@(posedge clk) LATENCY <= 10);

  let held(k) = k > LATENCY || $past(rst_n, k) === 1'b1;
  let reset_free = held(1) && held(2) && held(3) && held(4) && held(5)
                && held(6) && held(7) && held(8) && held(9) && held(10);

  a_write_follows_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_free && $past(pass_read, LATENCY)
    |-> pass_write && pass_write_row_out == $past(pass_write_row, LATENCY)
        && pass_write_frame_out != $past(engine_read_frame, LATENCY));

  a_read_before_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_free && pass_write |-> $past(pass_read, LATENCY));

  a_one_writer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pass_write && reorder_write));

endmodule
