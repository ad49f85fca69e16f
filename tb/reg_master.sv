// Register port master: four-phase request and acknowledge on reg_clk
module reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // The master drives and samples on the falling edge, so the block takes each
  // change at the next rising edge whatever the order of processes.
  localparam int LOCAL_LIMIT = 4;
  localparam int COMMIT_LIMIT = 16;
  localparam int RESET_LIMIT = 400;
  localparam logic [11:0] TWIDDLE_COMMIT = 12'h054;

  int errors;
  int accesses;
  bit checking;
  bit waiting;
  int last_cycles;
  int reset_cycles;
  realtime edge_time;
  int hold_longest = 0;
  logic [31:0] random_state = 32'h1b873593;

  initial begin
    errors = 0;
    accesses = 0;
    checking = 0;
    waiting = 0;
    last_cycles = 0;
    reset_cycles = 0;
    edge_time = -1.0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void error(input string message);
    errors++;
    $display("BENCH FAIL registers: %s", message);
  endfunction

  // Accesses start and end on a falling edge, so they run back to back.
  // A request raised while the port is in reset is given time for the reset.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    int limit;

    limit = address == TWIDDLE_COMMIT && write ? COMMIT_LIMIT : LOCAL_LIMIT;
    if ($realtime != edge_time) begin
      @(negedge reg_clk);
    end
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    waiting = 1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (!reg_rst_n || reset_cycles > 0) begin
        cycles = 0;
      end
    end while (reg_ack !== 1'b1 && cycles < RESET_LIMIT);

    if (reg_ack !== 1'b1) begin
      error($sformatf("no acknowledge at 0x%03h", address));
    end else if (cycles > limit) begin
      error($sformatf("acknowledge at 0x%03h after %0d cycles", address, cycles));
    end
    if (!write && $isunknown(reg_rdata)) begin
      error($sformatf("read data at 0x%03h is unknown", address));
    end
    read_data = reg_rdata;
    last_cycles = cycles;
    accesses++;

    // A slow master may hold the request after the acknowledge
    if (hold_longest > 0) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      repeat (random_state % 32'(hold_longest + 1)) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) begin
          error($sformatf("second acknowledge at 0x%03h while the request was held", address));
        end
      end
    end

    reg_req = 0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      error($sformatf("acknowledge at 0x%03h lasts more than one cycle", address));
    end
    waiting = 0;
    edge_time = $realtime;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(0, address, 32'h0, data);
  endtask

  // Cycles since the port's reset ended, for the reset synchronizer
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_cycles <= 1;
    end else if (reset_cycles > 0 && reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // An acknowledge without a request
  always @(negedge reg_clk) begin
    if (checking && reg_rst_n && !waiting && reg_ack !== 1'b0) begin
      error("acknowledge without a request");
    end
  end

endmodule
