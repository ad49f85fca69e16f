// Testbench harness of tx_ifft: clocks, resets, stream and register agents, runs
module tx_ifft_bench (
  output logic         clk,
  output logic         rst_n,
  output logic         reg_clk,
  output logic         reg_rst_n,
  output logic [255:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  output logic         s_axis_tlast,
  input  logic         s_axis_tready,
  input  logic [255:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tlast,
  input  logic [2:0]   m_axis_tdest,
  output logic         m_axis_tready,
  output logic         reg_req,
  output logic         reg_we,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output logic         scan_en,
  output logic [15:0]  scan_in
);

  // Register map
  localparam logic [11:0] INFO = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00c;
  localparam logic [11:0] DESCRIPTOR_COUNT = 12'h010;
  localparam logic [11:0] LENGTH_COUNT = 12'h014;
  localparam logic [11:0] STREAM0 = 12'h020;
  localparam logic [11:0] TWIDDLE_ADDRESS = 12'h040;
  localparam logic [11:0] TWIDDLE_DATA0 = 12'h044;
  localparam logic [11:0] TWIDDLE_COMMIT = 12'h054;

  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] CORE_READY = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;
  localparam logic [31:0] COMMIT_READY = 32'h8;
  localparam logic [31:0] DESCRIPTOR_ERROR = 32'h1;
  localparam logic [31:0] LENGTH_ERROR = 32'h2;
  localparam logic [31:0] COMMIT_REFUSED = 32'h4;
  localparam logic [31:0] CORE_IN_RESET = 32'h8;
  localparam logic [31:0] STREAM_RESET = 32'h1;
  localparam logic [3:0] REVISION = 4'd2;

  localparam string CASES = "tests/cases/";
  localparam real REG_PERIOD_NS = 10.0;
  localparam int STATUS_POLLS = 2000;

  string test;
  int seed;
  real clk_period_ns;
  real clk_high_ns;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  int lanes;
  logic [31:0] streams [8];
  logic [127:0] twiddles [256];
  logic enable_written;

  assign scan_en = 0;
  assign scan_in = '0;

  // Agents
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

  deframer_driver deframer (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle),
    .tdata (s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast (s_axis_tlast),
    .tready(s_axis_tready)
  );

  dfe_monitor dfe (
    .clk   (clk),
    .rst_n (rst_n),
    .cycle (cycle),
    .tdata (m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast (m_axis_tlast),
    .tdest (m_axis_tdest),
    .tready(m_axis_tready)
  );

  // Cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test, cycle);
      $finish;
    end
  end

  initial begin
    clk = 0;
    reg_clk = 0;
    rst_n = 0;
    reg_rst_n = 0;
    cycle = 0;
    errors = 0;
    lanes = 0;
    enable_written = 0;
    watchdog_cycles = 200000;
    for (int i = 0; i < 8; i++) begin
      streams[i] = STREAM_RESET;
    end
    for (int m = 0; m < 256; m++) begin
      twiddles[m] = '0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.889;
    end
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;

    fork
      forever begin
        #(clk_high_ns) clk = 1;
        #(clk_period_ns - clk_high_ns) clk = 0;
      end
      begin
        #(3.1);
        forever begin
          #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
        end
      end
      run();
    join_none
  end

  // Checks and messages
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s", test, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    int total;

    total = errors + regs.errors + deframer.errors + dfe.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total);
    end
    $finish;
  endtask

  // Stop at once after a failure that leaves nothing to check
  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  // Core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  // Register access
  // ENGINE_ENABLE as last written, for STATUS.COMMIT_READY. A register reset clears it once
  // the port leaves reset, since an access that the port answers in the first cycles of
  // the reset still sees the old value.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    regs.write(address, data);
    if (address[11:2] == CONTROL[11:2]) begin
      enable_written = data[0];
    end
  endtask

  always @(posedge reg_rst_n) begin
    enable_written = 0;
  end

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    regs.read(address, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    regs.read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
    end
  endtask

  // STATUS.COMMIT_READY is IDLE and CORE_READY with ENGINE_ENABLE at 0, in every read
  function automatic void check_status(input logic [31:0] data, input string what);
    logic ready;
    ready = data[0] && data[1] && !enable_written;
    check(data[3] === ready, $sformatf("STATUS reads 0x%08h %s: COMMIT_READY is %b with ENGINE_ENABLE %b, expected %b",
                                       data, what, data[3], enable_written, ready));
    check(data[31:4] == 0, $sformatf("STATUS reads 0x%08h %s, with bits above COMMIT_READY set", data, what));
  endfunction

  task automatic read_status(output logic [31:0] data, input string what);
    regs.read(STATUS, data);
    check_status(data, what);
  endtask

  // Poll STATUS until the masked bits match, or fail
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_status(data, {"while waiting for ", what});
      polls++;
    end while ((data & mask) !== (value & mask) && polls < STATUS_POLLS);
    if ((data & mask) !== (value & mask)) begin
      abort($sformatf("STATUS 0x%08h never showed %s", data, what));
    end
  endtask

  // Reset of both domains at start
  task automatic reset_all();
    rst_n = 0;
    reg_rst_n = 0;
    wait_reg_cycles(6);
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    regs.checking = 1;
    deframer.checking = 1;
    dfe.checking = 1;
    wait_status(CORE_READY | IDLE, CORE_READY | IDLE, "CORE_READY and IDLE after reset");
  endtask

  // Read INFO once
  task automatic read_lanes();
    logic [31:0] data;
    regs.read(INFO, data);
    lanes = int'(data[3:0]);
    check(lanes == 3 || lanes == 4, $sformatf("INFO reads LANES = %0d", lanes));
    check(data[7:4] == REVISION, $sformatf("INFO reads REVISION = %0d, expected %0d", data[7:4], REVISION));
    check(data[31:8] == 0, $sformatf("INFO reads 0x%08h, with bits above REVISION set", data));
  endtask

  // ERRORS, and STATUS.ERROR as its summary
  task automatic expect_errors(input logic [31:0] value, input string what);
    logic [31:0] data;
    expect_register(ERRORS, 32'hffff_ffff, value, {"ERRORS ", what});
    read_status(data, what);
    check(data[2] == (value != 0), $sformatf("STATUS.ERROR is %b %s, expected %b", data[2], what, value != 0));
  endtask

  // Twiddle table: 256 commits from address 0
  task automatic load_twiddles(input string name);
    logic [31:0] data;
    for (int m = 0; m < 256; m++) begin
      twiddles[m] = 'x;
    end
    $readmemh({CASES, name, ".hex"}, twiddles);
    for (int m = 0; m < 256; m++) begin
      if ($isunknown(twiddles[m])) begin
        abort($sformatf("twiddle word %0d missing in %s", m, name));
      end
    end

    write_register(TWIDDLE_ADDRESS, 0);
    for (int m = 0; m < 256; m++) begin
      for (int i = 0; i < 4; i++) begin
        write_register(TWIDDLE_DATA0 + 12'(4 * i), twiddles[m][32*i +: 32]);
      end
      write_register(TWIDDLE_COMMIT, 32'h1);
    end
    expect_register(TWIDDLE_ADDRESS, 32'hffff_ffff, 0, "TWIDDLE_ADDRESS after the table");
    expect_errors(0, "after the table");
  endtask

  // Commit one word at an address
  task automatic commit_twiddle(input int address, input logic [127:0] word);
    write_register(TWIDDLE_ADDRESS, 32'(address));
    for (int i = 0; i < 4; i++) begin
      write_register(TWIDDLE_DATA0 + 12'(4 * i), word[32*i +: 32]);
    end
    write_register(TWIDDLE_COMMIT, 32'h1);
  endtask

  // Stream registers from a case file, read back
  task automatic set_streams(input string name);
    for (int i = 0; i < 8; i++) begin
      streams[i] = 'x;
    end
    $readmemh({CASES, name, ".hex"}, streams);
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(streams[i])) begin
        abort($sformatf("stream %0d missing in %s", i, name));
      end
      write_register(STREAM0 + 12'(4 * i), streams[i]);
    end
    for (int i = 0; i < 8; i++) begin
      expect_register(STREAM0 + 12'(4 * i), 32'hffff_ffff, streams[i] & 32'h3f,
                      $sformatf("STREAM%0d", i));
    end
  endtask

  // The engine has taken the enable once IDLE falls
  task automatic enable_engine();
    write_register(CONTROL, 1);
    wait_status(IDLE, 0, "IDLE low after the enable");
  endtask

  task automatic disable_engine();
    write_register(CONTROL, 0);
    wait_status(IDLE, IDLE, "IDLE after the disable");
  endtask

  // Case pieces: packets to send and bursts to expect
  task automatic send(input string piece, output int first);
    deframer.append({CASES, piece, ".packets.hex"}, first);
  endtask

  task automatic expect_bursts(input string piece, output int first);
    dfe.append({CASES, piece, ".bursts.hex"}, first);
  endtask

  // Send a piece and expect its bursts, from its first packet and entry on
  task automatic queue(input string piece, output int packet, output int entry, output int bursts);
    expect_bursts(piece, entry);
    bursts = dfe.bursts_from(entry);
    send(piece, packet);
  endtask

  // Let the deframer run to the end of the list
  function automatic void release_all();
    deframer.stop_at = deframer.count;
  endfunction

  // Wait for a burst count, failing when no burst comes for too long
  task automatic wait_bursts(input int count, input int quiet_limit);
    int last_count;
    int quiet;
    last_count = dfe.bursts_done;
    quiet = 0;
    while (dfe.bursts_done < count) begin
      @(posedge clk);
      if (dfe.bursts_done != last_count) begin
        last_count = dfe.bursts_done;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > quiet_limit) begin
        abort($sformatf("%0d bursts of %0d after %0d quiet cycles, deframer at packet %0d of %0d beat %0d",
                        dfe.bursts_done, count, quiet, deframer.packet_index, deframer.count,
                        deframer.beat_index));
      end
      if (dfe.errors > 0 && dfe.errors >= 8) begin
        abort("too many DFE errors");
      end
    end
  endtask

  // Wait until the deframer has sent every packet before an index
  task automatic wait_packets(input int count, input int limit);
    int waited;
    waited = 0;
    while (deframer.packet_index < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("deframer stuck at packet %0d of %0d", deframer.packet_index, count));
      end
    end
  endtask

  // Every expected beat has been taken
  function automatic void check_all_taken();
    check(dfe.pointer == dfe.count,
          $sformatf("%0d of %0d expected beats taken", dfe.pointer, dfe.count));
  endfunction

  // Error counters against the model's, polled while the status crosses over
  task automatic expect_counters(input int descriptor_errors, input int length_errors);
    logic [31:0] descriptor_count;
    logic [31:0] length_count;
    int polls;
    polls = 0;
    do begin
      regs.read(DESCRIPTOR_COUNT, descriptor_count);
      regs.read(LENGTH_COUNT, length_count);
      polls++;
    end while ((descriptor_count != 32'(descriptor_errors) || length_count != 32'(length_errors))
               && polls < 20);
    check(descriptor_count == 32'(descriptor_errors),
          $sformatf("DESCRIPTOR_COUNT reads %0d, expected %0d", descriptor_count, descriptor_errors));
    check(length_count == 32'(length_errors),
          $sformatf("LENGTH_COUNT reads %0d, expected %0d", length_count, length_errors));
  endtask

  // Start of every run: reset, INFO, the standard table, streams, enable and flush
  task automatic start(input string stream_set);
    int packet;
    reset_all();
    deframer.seed(seed);
    dfe.seed(seed);
    read_lanes();
    load_twiddles("twiddle_table");
    set_streams(stream_set);
    enable_engine();
    send("flush", packet);
    release_all();
  endtask

  `include "tx_ifft_runs.svh"

  task automatic run();
    case (test)
      "workload": run_workload();
      "crs": run_crs();
      "absent": run_absent();
      "frames": run_frames();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "errors": run_errors();
      "resets": run_resets();
      "twiddle": run_twiddle();
      "disable": run_disable();
      "saturation": run_saturation();
      default: fail("unknown test");
    endcase
    finish_run();
  endtask

endmodule
