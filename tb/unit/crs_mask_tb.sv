// Unit test of crs_mask against the reference model's CRS rule, every bin of every case
`timescale 1ps / 1ps

module crs_mask_tb;

  localparam int CASES = 1792;
  localparam int WORDS = 257;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       start = 1'b0;
  logic       active = 1'b0;
  logic [1:0] ports = 2'd0;
  logic [2:0] cell_shift = 3'd0;
  logic [3:0] symbol = 4'd0;
  logic       mbsfn = 1'b0;
  logic       numerology = 1'b0;
  logic       advance = 1'b0;
  logic [7:0] mask;

  logic [10:0] vectors [CASES * WORDS];
  int          errors = 0;
  int          checked = 0;

  crs_mask dut (.*);

  always #500 clk = ~clk;

  task automatic run_case(input int index, input logic nr);
    logic [10:0] header;
    int          beats;
    header = vectors[index * WORDS];
    beats = header[10] ? 128 : 256;
    @(negedge clk);
    start = 1'b1;
    active = nr;
    numerology = header[10];
    mbsfn = header[9];
    symbol = header[8:5];
    cell_shift = header[4:2];
    ports = header[1:0];
    @(negedge clk);
    start = 1'b0;
    active = $urandom;
    ports = $urandom;
    cell_shift = $urandom;
    symbol = $urandom;
    mbsfn = $urandom;
    numerology = $urandom;
    for (int beat = 0; beat < beats; beat++) begin
      logic [7:0] expected;
      while ($urandom_range(3) == 0) begin
        @(negedge clk);
      end
      expected = nr ? vectors[index * WORDS + 1 + beat][7:0] : 8'd0;
      if (mask !== expected) begin
        if (errors < 10) begin
          $display("case %0d (header %03x, nr %0d) beat %0d: mask %02x, expected %02x", index, header, nr, beat, mask, expected);
        end
        errors++;
      end
      checked++;
      advance = 1'b1;
      @(negedge clk);
      advance = 1'b0;
    end
  endtask

  initial begin
    $readmemh("crs_cases.hex", vectors);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < CASES; index++) begin
      run_case(index, 1'b1);
      if (index % 37 == 0) begin
        run_case(index, 1'b0);
      end
    end
    if (errors != 0) begin
      $display("FAIL crs_mask: %0d of %0d beats wrong", errors, checked);
      $fatal(1);
    end
    $display("PASS crs_mask: %0d beats over %0d cases", checked, CASES);
    $finish;
  end

endmodule
