// Reset synchronizer
// Scan flops in this library have no reset pin, so the raw reset is
// sampled like data and every domain uses the result synchronously.
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
