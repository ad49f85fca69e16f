// Four-state run of tx_ifft: no control output may be unknown once a reset has reached the logic
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4445;
  localparam real REG_HALF_NS = 5.0;
  localparam int  RESET_EDGES = 4;
  localparam int  TIMEOUT_CYCLES = 20000;

  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00c;
  localparam logic [11:0] STREAM0 = 12'h020;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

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
    .m_axis_tready(m_axis_tready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Clocks, with unrelated phases
  initial begin
    #1.3;
    forever #REG_HALF_NS reg_clk = ~reg_clk;
  end

  always #CLK_HALF_NS clk = ~clk;

  // Monitors
  // Each domain's outputs are checked from the fourth edge after its first reset on, the
  // shortest reset that the specification allows, and then on every edge, in and out of reset.
  int  clk_edges_in_reset = 0;
  int  reg_edges_in_reset = 0;
  bit  clk_armed = 0;
  bit  reg_armed = 0;
  longint clk_samples = 0;
  longint reg_samples = 0;
  longint acks = 0;
  int  bursts = 0;
  int  unknown [string];
  realtime first_unknown [string];

  function automatic void sample(input string name, input logic [31:0] value);
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_unknown[name] = $realtime;
      $display("- %s is unknown at %0.3f ns", name, $realtime);
    end
    unknown[name]++;
  endfunction

  always @(posedge clk) begin
    if (!clk_armed && rst_n === 1'b0) begin
      clk_edges_in_reset++;
      clk_armed = clk_edges_in_reset >= RESET_EDGES;
    end
    if (clk_armed) begin
      clk_samples++;
      sample("s_axis_tready", s_axis_tready);
      sample("m_axis_tvalid", m_axis_tvalid);
      sample("m_axis_tlast", m_axis_tlast);
      sample("m_axis_tdest", m_axis_tdest);
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_armed && reg_rst_n === 1'b0) begin
      reg_edges_in_reset++;
      reg_armed = reg_edges_in_reset >= RESET_EDGES;
    end
    if (reg_armed) begin
      reg_samples++;
      sample("reg_ack", reg_ack);
      if (reg_ack === 1'b1) begin
        acks++;
        sample("reg_rdata", reg_rdata);
      end
    end
  end

  // Verdict, also when the run stops early
  task automatic finish(input string stopped);
    $display("FIGURE reset_x_clk_samples %0d", clk_samples);
    $display("FIGURE reset_x_reg_samples %0d", reg_samples);
    $display("FIGURE reset_x_acks %0d", acks);
    $display("FIGURE reset_x_bursts %0d", bursts);
    foreach (unknown[name]) begin
      $error("RESET X FAIL %s unknown in %0d samples, first at %0.3f ns", name, unknown[name], first_unknown[name]);
    end
    if (stopped != "") begin
      $error("RESET X FAIL the run stopped: %s", stopped);
    end else if (unknown.size() == 0) begin
      $display("RESET X PASS");
    end
    $finish;
  endtask

  // Register master: four-phase, driven on the falling edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 64) begin
        finish($sformatf("no acknowledge for address %h", address));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_register(STATUS, status);
      if (status[1] === 1'b1) begin
        return;
      end
    end
    finish("CORE_READY never rose");
  endtask

  // Deframer: one beat, held until taken
  task automatic send_beat(input logic [255:0] data, input logic last);
    int waited;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        finish("the deframer beat was never taken");
      end
    end while (s_axis_tready !== 1'b1);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // A window of absent parts at 15 kHz: every stream sends an LTE and an NR descriptor alone
  function automatic logic [255:0] descriptor(input int stream, input int part);
    logic [255:0] beat;
    beat = '0;
    beat[2:0] = 3'(stream);
    beat[4:3] = 2'(part);
    beat[5] = stream == 0;
    beat[6] = 1'b1;
    return beat;
  endfunction

  task automatic send_absent_window();
    for (int stream = 0; stream < 8; stream++) begin
      send_beat(descriptor(stream, 0), 1'b1);
      send_beat(descriptor(stream, 1), 1'b1);
    end
  endtask

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
      bursts++;
    end
  end

  task automatic wait_bursts(input int count);
    for (int waited = 0; bursts < count; waited++) begin
      if (waited > TIMEOUT_CYCLES) begin
        finish($sformatf("%0d of %0d bursts came", bursts, count));
      end
      @(posedge clk);
    end
  endtask

  logic [31:0] value;

  initial begin
    // Both resets from the start
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Registers, then one window
    read_register(INFO, value);
    read_register(STREAM0, value);
    wait_core_ready();
    write_register(CONTROL, 32'h1);
    read_register(CONTROL, value);
    repeat (4) read_register(STATUS, value);
    send_beat('0, 1'b1);
    send_absent_window();
    wait_bursts(8);

    // Core reset in the middle of a burst
    send_absent_window();
    wait_bursts(10);
    repeat (100) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    read_register(ERRORS, value);
    wait_core_ready();

    // Register reset alone, then an access in its first cycle after
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    read_register(CONTROL, value);
    read_register(STATUS, value);
    repeat (200) @(posedge clk);

    finish("");
  end

endmodule
