// Read words at the lanes: word m feeds input a and word m + N/2 input b of lanes 0 to 3
module read_shuffle (
  input  logic             clk,
  input  logic [255:0]     read_data,
  output logic [3:0][31:0] sample_a,
  output logic [3:0][31:0] sample_b
);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sample_a[lane] <= read_data[32 * lane +: 32];
      sample_b[lane] <= read_data[128 + 32 * lane +: 32];
    end
  end

endmodule
