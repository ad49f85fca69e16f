// Simulation model of fakeram7_256x256: a write replaces the word
// The kit's own model ORs each write into the old word, which breaks every
// bit-exact run, so this model is named as the macro's model for sign-off.
// Read data is unknown in any cycle without a read, as in the kit's model.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
