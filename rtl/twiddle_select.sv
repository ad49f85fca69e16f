// Twiddle of each butterfly of a group, picked from one or two table words
// Word m of the table holds exponents 4m to 4m + 3. Pass 0 of a 2,048-point transform
// uses all four, pass 1 every second one and later passes the first alone. Passes 0
// and 1 of a 1,024-point transform read two words, and lanes 0 and 1 take theirs
// from the earlier one. The read issue sends one select bit per possible source.
module twiddle_select (
  input  logic             clk,
  input  logic [127:0]     twiddle_word,
  input  logic [63:0]      twiddle_previous,
  input  logic [1:0]       select_lane0,
  input  logic [3:0]       select_lane1,
  input  logic [1:0]       select_lane2,
  input  logic [2:0]       select_lane3,
  output logic [3:0][31:0] lane_twiddle
);

  logic [3:0][31:0] current;
  logic [1:0][31:0] previous;
  logic [3:0][31:0] selected;

  assign current = twiddle_word;
  assign previous = twiddle_previous;

  // Sources by lane: 0 {current 0, previous 0}, 1 {current 1, current 0, previous 2,
  // previous 0}, 2 {current 2, current 0}, 3 {current 3, current 2, current 0}.
  // The previous word comes as its elements 0 and 2 alone.
  always_ff @(posedge clk) begin
    selected[0] <= ({32{select_lane0[0]}} & current[0])
                 | ({32{select_lane0[1]}} & previous[0]);
    selected[1] <= ({32{select_lane1[0]}} & current[1])
                 | ({32{select_lane1[1]}} & current[0])
                 | ({32{select_lane1[2]}} & previous[1])
                 | ({32{select_lane1[3]}} & previous[0]);
    selected[2] <= ({32{select_lane2[0]}} & current[2])
                 | ({32{select_lane2[1]}} & current[0]);
    selected[3] <= ({32{select_lane3[0]}} & current[3])
                 | ({32{select_lane3[1]}} & current[2])
                 | ({32{select_lane3[2]}} & current[0]);
  end

  // at the lanes
  always_ff @(posedge clk) begin
    lane_twiddle <= selected;
  end

endmodule
