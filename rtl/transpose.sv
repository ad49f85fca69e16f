// Bit-reversed frame to natural-order beats, for the unload and the reorder
// A set of eight words that differ only in the three word bits that map to the low
// output bits arrives as four pairs, and gives four whole beats, one per quarter of
// the symbol. We hold one set in a 4 x 8 sample register and emit its beats while
// the next set fills the slots just emitted. For that the layout alternates from set
// to set: even sets are stored by beat (row q, position p), odd sets by arrival
// (row = pair, column = 2 x sample + word), and emission reads the matching way.
module transpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill,
  input  logic [1:0]   fill_pair,
  input  logic [5:0]   fill_set,
  input  logic         fill_size1024,
  input  logic         fill_unload,
  input  logic         fill_dest_frame,
  input  logic         fill_dest_half,
  input  logic [255:0] read_data,
  output logic         symbol_write,
  output logic [7:0]   symbol_write_row,
  output logic         frame_write,
  output logic         frame_write_frame,
  output logic [7:0]   frame_write_row,
  output logic [255:0] write_data
);

  logic                fill_layout;
  logic                emit_valid;
  logic [1:0]          emit_quarter;
  logic                emit_layout;
  logic [5:0]          emit_set;
  logic                emit_size1024;
  logic                emit_unload;
  logic                emit_dest_frame;
  logic                emit_dest_half;
  logic [3:0][7:0][31:0] slots;
  logic [3:0][3:0]     group_enable;
  logic [3:0][3:0]     group_clk;
  logic [7:0][31:0]    beat;
  logic [7:0]          beat_index;
  logic [7:0]          row;
  logic                swap;
  logic                output_clk;

  function automatic logic [1:0] reverse2(input logic [1:0] value);
    return {value[0], value[1]};
  endfunction

  // fill layout, one set at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_layout <= 1'b0;
    end else if (fill && fill_pair == 2'd3) begin
      fill_layout <= ~fill_layout;
    end
  end

  // Slots (a, 2c) and (a, 2c + 1) load together, behind one clock gate.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 4; c++) begin
        if (fill_layout) begin
          group_enable[a][c] = fill && fill_pair == 2'(a);
        end else begin
          group_enable[a][c] = fill && fill_pair == reverse2(2'(c));
        end
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column

      clock_gate u_gate (
        .clk        (clk),
        .enable     (group_enable[a][c]),
        .test_enable(scan_en),
        .gated_clk  (group_clk[a][c])
      );

      logic [1:0][31:0] stored;

      // word w of the pair, sample rev(a) by beat or sample c by arrival
      always_ff @(posedge group_clk[a][c]) begin
        for (int w = 0; w < 2; w++) begin
          if (fill_layout) begin
            stored[w] <= read_data[128 * w + 32 * c +: 32];
          end else begin
            stored[w] <= read_data[128 * w + 32 * reverse2(2'(a)) +: 32];
          end
        end
      end

      assign slots[a][2 * c +: 2] = stored;

    end
  end

  // emission of the four beats after a set's last pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_quarter <= '0;
    end else if (fill && fill_pair == 2'd3) begin
      emit_valid <= 1'b1;
      emit_quarter <= '0;
    end else if (emit_valid) begin
      emit_valid <= emit_quarter != 2'd3;
      emit_quarter <= emit_quarter + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill && fill_pair == 2'd3) begin
      emit_layout <= fill_layout;
      emit_set <= fill_set;
      emit_size1024 <= fill_size1024;
      emit_unload <= fill_unload;
      emit_dest_frame <= fill_dest_frame;
      emit_dest_half <= fill_dest_half;
    end
  end

  // beat of quarter q, position p
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (emit_layout) begin
        beat[p] = slots[reverse2(2'(p / 2))][2 * reverse2(emit_quarter) + p % 2];
      end else begin
        beat[p] = slots[emit_quarter][p];
      end
    end
  end

  // beat index {quarter, reversed set}, row x of words 2x and 2x + 1
  always_comb begin
    if (emit_size1024) begin
      beat_index = {1'b0, emit_quarter, emit_set[0], emit_set[1], emit_set[2], emit_set[3], emit_set[4]};
      row = {emit_dest_half, beat_index[6:0]};
    end else begin
      beat_index = {emit_quarter, emit_set[0], emit_set[1], emit_set[2], emit_set[3], emit_set[4], emit_set[5]};
      row = beat_index;
    end
    swap = row[6] ^ row[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_write <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      symbol_write <= emit_valid && emit_unload;
      frame_write <= emit_valid && !emit_unload;
    end
  end

  always_ff @(posedge clk) begin
    symbol_write_row <= beat_index;
    frame_write_frame <= emit_dest_frame;
    frame_write_row <= row;
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (emit_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // The symbol buffer takes the beat as it is; a frame takes it in bank order.
  always_ff @(posedge output_clk) begin
    if (!emit_unload && swap) begin
      write_data <= {beat[3:0], beat[7:4]};
    end else begin
      write_data <= beat;
    end
  end

endmodule
