// Four butterflies a group in, three a cycle out, for three lanes
// A group arrives in the read shuffle register at most three cycles running. Each
// cycle the lanes first take the butterflies held back from the group before and
// fill up from the new group, whose rest is held. Every group therefore leaves over
// exactly two cycles, its arrival and the next, and the write side relies on that.
module gearbox (
  input  logic             clk,
  input  logic             lane_clk,
  input  logic             rst_n,
  input  logic             arrival,
  input  logic [3:0][31:0] group_a,
  input  logic [3:0][31:0] group_b,
  input  logic [3:0][31:0] group_twiddle,
  output logic [2:0][31:0] lane_a,
  output logic [2:0][31:0] lane_b,
  output logic [2:0][31:0] lane_twiddle
);

  logic [1:0]       held_count;
  logic [2:0][31:0] held_a;
  logic [2:0][31:0] held_b;
  logic [2:0][31:0] held_twiddle;

  // held count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (arrival) begin
      held_count <= held_count + 2'd1;
    end else begin
      held_count <= '0;
    end
  end

  // lane inputs: held butterflies first, then the new group in order
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      if (slot < int'(held_count)) begin
        lane_a[slot] = held_a[slot];
        lane_b[slot] = held_b[slot];
        lane_twiddle[slot] = held_twiddle[slot];
      end else begin
        lane_a[slot] = group_a[slot - int'(held_count)];
        lane_b[slot] = group_b[slot - int'(held_count)];
        lane_twiddle[slot] = group_twiddle[slot - int'(held_count)];
      end
    end
  end

  // the rest of the new group: butterflies 3 - held_count to 3
  always_ff @(posedge lane_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (slot <= int'(held_count)) begin
        held_a[slot] <= group_a[3 - int'(held_count) + slot];
        held_b[slot] <= group_b[3 - int'(held_count) + slot];
        held_twiddle[slot] <= group_twiddle[3 - int'(held_count) + slot];
      end
    end
  end

  // A fourth group in a row would find three butterflies held and no room.
  a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrival |-> held_count != 2'd3);

endmodule
