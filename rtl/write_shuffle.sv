// Lane results to the two destination words of a group, in bank order
// Butterfly i of a group writes samples 2i and 2i + 1, so lanes 0 and 1 fill word 2x
// and lanes 2 and 3 word 2x + 1, both at row x. At three lanes a group leaves the
// lanes over two cycles: its first 3 - h butterflies a cycle early, in lanes h to 2,
// where h is the count the gearbox held when the group arrived. We keep the lane
// results of the cycle before and follow the same count here.
module write_shuffle #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  lane_clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0][31:0] result_even,
  input  logic [LANES-1:0][31:0] result_odd,
  input  logic                  group_valid,
  input  logic                  group_frame,
  input  logic [7:0]            group_row,
  output logic                  write_valid,
  output logic                  write_frame,
  output logic [7:0]            write_row,
  output logic [255:0]          write_data
);

  logic [3:0][63:0] group_samples;
  logic [255:0]     words;
  logic             swap;

  if (LANES == 4) begin : g_four

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        group_samples[i] = {result_odd[i], result_even[i]};
      end
    end

  end else begin : g_three

    logic [1:0]       held_count;
    logic [2:0][63:0] previous;

    // same count as the gearbox, five cycles later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count <= '0;
      end else if (group_valid) begin
        held_count <= held_count + 2'd1;
      end else begin
        held_count <= '0;
      end
    end

    always_ff @(posedge lane_clk) begin
      for (int lane = 0; lane < 3; lane++) begin
        previous[lane] <= {result_odd[lane], result_even[lane]};
      end
    end

    // butterfly i: from lane h + i a cycle ago, or lane i - (3 - h) now
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        if (i < 3 - int'(held_count)) begin
          group_samples[i] = previous[int'(held_count) + i];
        end else begin
          group_samples[i] = {result_odd[i - 3 + int'(held_count)], result_even[i - 3 + int'(held_count)]};
        end
      end
    end

  end

  assign words = group_samples;
  assign swap = group_row[6] ^ group_row[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_frame <= group_frame;
    write_row <= group_row;
  end

  // bank order: word 2x sits in bank 1 when x[6] ^ x[7]
  always_ff @(posedge lane_clk) begin
    write_data <= swap ? {words[127:0], words[255:128]} : words;
  end

endmodule
