// Unit bench of one butterfly lane against the model's arithmetic
module butterfly_lane_tb;

  localparam int DEPTH = 4;
  localparam int MAX_CASES = 40000;

  logic        clk = 1'b0;
  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic [31:0] twiddle;
  logic [31:0] result_even;
  logic [31:0] result_odd;

  logic [31:0] vectors [MAX_CASES * 5];
  int          count;
  int          errors;
  int          file;

  always #5 clk = ~clk;

  butterfly_lane dut (
    .clk        (clk),
    .sample_a   (sample_a),
    .sample_b   (sample_b),
    .twiddle    (twiddle),
    .result_even(result_even),
    .result_odd (result_odd)
  );

  initial begin
    file = $fopen("build/engine/vectors/lane_count.txt", "r");
    if ($fscanf(file, "%d", count) != 1) begin
      $fatal(1, "no vector count");
    end
    $fclose(file);
    $readmemh("build/engine/vectors/lane_vectors.hex", vectors);
    errors = 0;
    for (int k = 0; k < count + DEPTH; k++) begin
      if (k < count) begin
        sample_a = vectors[5 * k];
        sample_b = vectors[5 * k + 1];
        twiddle = vectors[5 * k + 2];
      end
      @(posedge clk);
      #2;
      if (k >= DEPTH - 1 && k - (DEPTH - 1) < count) begin
        int c;
        c = k - (DEPTH - 1);
        if (result_even !== vectors[5 * c + 3] || result_odd !== vectors[5 * c + 4]) begin
          if (errors < 10) begin
            $display("case %0d: a %h b %h w %h: got %h %h, expected %h %h", c,
                     vectors[5 * c], vectors[5 * c + 1], vectors[5 * c + 2],
                     result_even, result_odd, vectors[5 * c + 3], vectors[5 * c + 4]);
          end
          errors++;
        end
      end
    end
    $display("lane: %0d cases, %0d errors", count, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
