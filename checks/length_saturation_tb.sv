// LENGTH_COUNT at its limit, driven through the ports by one-beat packets
module length_saturation_tb;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00c;
  localparam logic [11:0] DESCRIPTOR_COUNT = 12'h010;
  localparam logic [11:0] LENGTH_COUNT = 12'h014;

  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] CORE_READY = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;
  localparam logic [31:0] LENGTH_ERROR = 32'h2;

  localparam int COUNT_LIMIT = 65535;
  localparam int POSITIONS = 24;
  localparam longint WATCHDOG_CYCLES = 10_000_000;
  localparam int SETTLE_CYCLES = 20000;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  longint cycle = 0;
  longint bursts = 0;
  int errors = 0;

  // Deframer: packets left to send, and the position of the next one in the window
  int left = 0;
  int position = 0;
  longint taken = 0;

  assign s_axis_tlast = 1'b1;

  tx_ifft dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tdest (m_axis_tdest),
    .m_axis_tready(1'b1),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  reg_master regs (
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Clocks
  always #0.444 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // A 30 kHz window of symbol 1 in which every part is present but sent as its
  // descriptor alone, so each packet that the ingress takes at its position is a
  // length error
  function automatic logic [255:0] descriptor(input int at);
    logic [255:0] beat;
    beat = '0;
    beat[2:0] = 3'(at / 3);
    beat[4:3] = 2'(at % 3);
    beat[5] = at < 3;
    beat[10:7] = 4'd1;
    beat[12] = 1'b1;
    return beat;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid && m_axis_tlast) begin
      bursts <= bursts + 1;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      left = left - 1;
      taken = taken + 1;
      position = position == POSITIONS - 1 ? 0 : position + 1;
    end
    s_axis_tvalid <= left > 0;
    s_axis_tdata <= descriptor(position);
    if (cycle > WATCHDOG_CYCLES) begin
      $display("LENGTH SATURATION FAIL watchdog after %0d cycles", cycle);
      finish();
    end
  end

  function automatic void fail(input string message);
    errors++;
    $display("LENGTH SATURATION FAIL %s", message);
  endfunction

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE bursts %0d", bursts);
    if (errors == 0 && regs.errors == 0) begin
      $display("LENGTH SATURATION PASS");
    end else begin
      $display("LENGTH SATURATION FAIL %0d errors", errors + regs.errors);
    end
    $finish;
  endtask

  // Send packets, wait until the ingress has taken them all, and let the last one's
  // error cross. Its part may wait for the sequencer for a burst or two before it
  // counts, and a read that expects an unchanged count would otherwise pass on
  // the status from before it.
  task automatic send(input int count);
    longint waited;
    @(negedge clk);
    left = count;
    waited = 0;
    while (left > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 400 * longint'(count) + 10000) begin
        fail($sformatf("the ingress took %0d of %0d packets", count - left, count));
        finish();
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      regs.read(STATUS, data);
      polls++;
    end while ((data & mask) != value && polls < 2000);
    if ((data & mask) != value) begin
      fail($sformatf("STATUS 0x%08h never showed %s", data, what));
      finish();
    end
  endtask

  // Counters, polled while the status crosses over
  task automatic expect_counts(input int length_errors, input int descriptor_errors, input longint errors_sent);
    logic [31:0] length_count;
    logic [31:0] descriptor_count;
    int polls;
    polls = 0;
    do begin
      regs.read(LENGTH_COUNT, length_count);
      regs.read(DESCRIPTOR_COUNT, descriptor_count);
      polls++;
    end while ((length_count != 32'(length_errors) || descriptor_count != 32'(descriptor_errors)) && polls < 20);
    if (length_count != 32'(length_errors)) begin
      fail($sformatf("LENGTH_COUNT reads 0x%04h after %0d length errors, expected 0x%04h",
                     length_count, errors_sent, length_errors));
    end
    if (descriptor_count != 32'(descriptor_errors)) begin
      fail($sformatf("DESCRIPTOR_COUNT reads 0x%04h, expected 0x%04h", descriptor_count, descriptor_errors));
    end
  endtask

  // ERRORS and STATUS.ERROR, read several times over status crossings every 3 to 4 reg_clk cycles
  task automatic expect_errors(input logic [31:0] value, input int reads, input string what);
    logic [31:0] flags;
    logic [31:0] status;
    repeat (reads) begin
      regs.read(ERRORS, flags);
      regs.read(STATUS, status);
      if (flags != value) begin
        fail($sformatf("ERRORS reads 0x%0h %s, expected 0x%0h", flags, what, value));
        return;
      end
      if (status[2] != (value != 0)) begin
        fail($sformatf("STATUS.ERROR is %b %s, expected %b", status[2], what, value != 0));
        return;
      end
    end
  endtask

  longint sent;

  initial begin
    // Both domains out of reset, the engine enabled
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    regs.checking = 1;
    poll_status(CORE_READY | IDLE, CORE_READY | IDLE, "CORE_READY and IDLE after reset");
    regs.write(CONTROL, 1);
    poll_status(IDLE, 0, "IDLE low after the enable");

    // The packet after the enable is dropped; the windows start at the next one
    position = POSITIONS - 1;
    send(1);
    sent = 0;
    expect_counts(0, 0, sent);

    // The last error below the limit, then the one that reaches it
    send(COUNT_LIMIT - 1);
    sent += COUNT_LIMIT - 1;
    $display("length saturation: %0d length errors sent by cycle %0d", sent, cycle);
    expect_counts(COUNT_LIMIT - 1, 0, sent);
    expect_errors(LENGTH_ERROR, 1, "at 0xFFFE");
    regs.write(ERRORS, LENGTH_ERROR);
    expect_errors(0, 1, "cleared at 0xFFFE");
    send(1);
    sent++;
    expect_counts(COUNT_LIMIT, 0, sent);
    expect_errors(LENGTH_ERROR, 1, "after the error that reaches 0xFFFF");

    // Cleared at the limit, the bit stays clear through the errors after it
    regs.write(ERRORS, LENGTH_ERROR);
    expect_errors(0, 8, "cleared at 0xFFFF");
    send(1);
    sent++;
    expect_counts(COUNT_LIMIT, 0, sent);
    expect_errors(0, 8, "after the error past 0xFFFF");
    send(2 * POSITIONS);
    sent += 2 * POSITIONS;
    expect_counts(COUNT_LIMIT, 0, sent);
    expect_errors(0, 8, "after 48 errors past 0xFFFF");

    // A register reset keeps the count, and the first status after it sets no bit
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1;
    expect_counts(COUNT_LIMIT, 0, sent);
    expect_errors(0, 8, "after a register reset at 0xFFFF");

    // A core reset clears the count, and the first status after it sets no bit
    @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    poll_status(CORE_READY, CORE_READY, "CORE_READY after the core reset");
    expect_counts(0, 0, 0);
    expect_errors(0, 8, "after a core reset at 0xFFFF");
    $display("length saturation: %0d packets taken, %0d bursts", taken, bursts);
    finish();
  end

endmodule
