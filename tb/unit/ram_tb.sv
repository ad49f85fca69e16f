// Macro model check: a write replaces the word, through each memory wrapper
module ram_tb;

  logic         clk = 0;
  logic         narrow_enable = 0;
  logic         narrow_write = 0;
  logic [7:0]   narrow_address = '0;
  logic [127:0] narrow_write_data = '0;
  logic [127:0] narrow_read_data;
  logic         wide_enable = 0;
  logic         wide_write = 0;
  logic [7:0]   wide_address = '0;
  logic [255:0] wide_write_data = '0;
  logic [255:0] wide_read_data;
  int errors = 0;

  always #5 clk = ~clk;

  ram_256x128 narrow (
    .clk       (clk),
    .enable    (narrow_enable),
    .write     (narrow_write),
    .address   (narrow_address),
    .write_data(narrow_write_data),
    .read_data (narrow_read_data)
  );

  ram_256x256 wide (
    .clk       (clk),
    .enable    (wide_enable),
    .write     (wide_write),
    .address   (wide_address),
    .write_data(wide_write_data),
    .read_data (wide_read_data)
  );

  // Inputs change on the falling edge and read data is taken on the next one
  task automatic narrow_access(input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    narrow_enable = 1;
    narrow_write = write;
    narrow_address = address;
    narrow_write_data = data;
    @(negedge clk);
    narrow_enable = 0;
    narrow_write = 0;
  endtask

  task automatic wide_access(input bit write, input logic [7:0] address, input logic [255:0] data);
    @(negedge clk);
    wide_enable = 1;
    wide_write = write;
    wide_address = address;
    wide_write_data = data;
    @(negedge clk);
    wide_enable = 0;
    wide_write = 0;
  endtask

  task automatic narrow_expect(input logic [7:0] address, input logic [127:0] data, input string what);
    narrow_access(0, address, '0);
    if (narrow_read_data !== data) begin
      errors++;
      $display("BENCH FAIL ram_256x128 %s at %0d: read %h, expected %h", what, address,
               narrow_read_data, data);
    end
  endtask

  task automatic wide_expect(input logic [7:0] address, input logic [255:0] data, input string what);
    wide_access(0, address, '0);
    if (wide_read_data !== data) begin
      errors++;
      $display("BENCH FAIL ram_256x256 %s at %0d: read %h, expected %h", what, address,
               wide_read_data, data);
    end
  endtask

  initial begin
    // A 0 over a 1, every bit of one word
    narrow_access(1, 8'd17, '1);
    narrow_expect(8'd17, '1, "ones");
    narrow_access(1, 8'd17, '0);
    narrow_expect(8'd17, '0, "zero over one");
    wide_access(1, 8'd200, '1);
    wide_expect(8'd200, '1, "ones");
    wide_access(1, 8'd200, '0);
    wide_expect(8'd200, '0, "zero over one");

    // Alternating patterns at the ends of the address range
    for (int a = 0; a < 256; a += 255) begin
      narrow_access(1, 8'(a), {64{2'b10}});
      narrow_access(1, 8'(a), {64{2'b01}});
      narrow_expect(8'(a), {64{2'b01}}, "pattern");
      wide_access(1, 8'(a), {128{2'b10}});
      wide_access(1, 8'(a), {128{2'b01}});
      wide_expect(8'(a), {128{2'b01}}, "pattern");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
