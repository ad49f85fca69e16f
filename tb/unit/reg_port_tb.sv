// Unit test of reg_port and core_sync with both clocks, both reset synchronizers and a twiddle table
`timescale 1ps / 1ps

module reg_port_tb;
  import tx_ifft_pkg::*;

  localparam int LANES = 4;
  localparam logic [31:0] INFO_VALUE = {24'h0, 4'd2, 4'(LANES)};
  localparam int REG_PERIOD = 10000;

  // word offsets
  localparam logic [11:0] INFO             = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] STATUS           = 12'h008;
  localparam logic [11:0] ERRORS           = 12'h00C;
  localparam logic [11:0] DESCRIPTOR_COUNT = 12'h010;
  localparam logic [11:0] LENGTH_COUNT     = 12'h014;
  localparam logic [11:0] STREAM0          = 12'h020;
  localparam logic [11:0] TWIDDLE_ADDRESS  = 12'h040;
  localparam logic [11:0] TWIDDLE_DATA0    = 12'h044;
  localparam logic [11:0] TWIDDLE_COMMIT   = 12'h054;

  localparam logic [3:0] ERROR_DESCRIPTOR     = 4'b0001;
  localparam logic [3:0] ERROR_LENGTH         = 4'b0010;
  localparam logic [3:0] ERROR_COMMIT_REFUSED = 4'b0100;
  localparam logic [3:0] ERROR_CORE_IN_RESET  = 4'b1000;

  localparam core_config_t RESET_CONFIG = '{
    engine_enable: 1'b0,
    streams: {STREAMS{stream_config_t'{enable: 1'b1, cell_shift: 3'd0, ports: 2'd0}}}
  };

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic descriptor_error = 1'b0;
  logic length_error = 1'b0;
  logic ingress_idle = 1'b1;
  logic sequencer_busy = 1'b0;
  logic summation_busy = 1'b0;
  logic egress_busy = 1'b0;

  logic clk_rst_n;
  logic reg_clk_rst_n;

  core_config_t config_hold;
  logic         config_request;
  logic         config_acknowledge;
  core_status_t status_hold;
  logic         status_fresh;
  logic         status_request;
  logic         status_acknowledge;
  logic         commit_request;
  logic [7:0]   commit_address;
  logic [127:0] commit_data;
  logic         commit_acknowledge;
  logic         commit_accepted;
  logic         core_resetting;
  core_config_t config_snapshot;
  logic         config_valid;
  logic         twiddle_write;
  logic [7:0]   twiddle_write_address;
  logic [127:0] twiddle_write_data;

  // clocks
  // The core clock's phase against reg_clk is drawn from the seed.
  int seed = 1;
  int clk_offset;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_offset = $urandom_range(0, 888);
    #(clk_offset);
    forever begin
      #444 clk = 1'b1;
      #445 clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(REG_PERIOD / 2) reg_clk = !reg_clk;
    end
  end

  // units
  reset_sync u_clk_reset_sync (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .rst_n    (clk_rst_n)
  );

  reset_sync u_reg_clk_reset_sync (
    .clk      (reg_clk),
    .raw_rst_n(reg_rst_n),
    .rst_n    (reg_clk_rst_n)
  );

  reg_port #(
    .LANES(LANES)
  ) u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_clk_rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .config_hold       (config_hold),
    .config_request    (config_request),
    .config_acknowledge(config_acknowledge),
    .status_hold       (status_hold),
    .status_fresh      (status_fresh),
    .status_request    (status_request),
    .status_acknowledge(status_acknowledge),
    .commit_request    (commit_request),
    .commit_address    (commit_address),
    .commit_data       (commit_data),
    .commit_acknowledge(commit_acknowledge),
    .commit_accepted   (commit_accepted),
    .core_resetting    (core_resetting)
  );

  core_sync u_core_sync (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .config_hold          (config_hold),
    .config_request       (config_request),
    .config_acknowledge   (config_acknowledge),
    .status_hold          (status_hold),
    .status_fresh         (status_fresh),
    .status_request       (status_request),
    .status_acknowledge   (status_acknowledge),
    .commit_request       (commit_request),
    .commit_address       (commit_address),
    .commit_data          (commit_data),
    .commit_acknowledge   (commit_acknowledge),
    .commit_accepted      (commit_accepted),
    .core_resetting       (core_resetting),
    .config_snapshot      (config_snapshot),
    .config_valid         (config_valid),
    .descriptor_error     (descriptor_error),
    .length_error         (length_error),
    .ingress_idle         (ingress_idle),
    .sequencer_busy       (sequencer_busy),
    .summation_busy       (summation_busy),
    .egress_busy          (egress_busy),
    .twiddle_write        (twiddle_write),
    .twiddle_write_address(twiddle_write_address),
    .twiddle_write_data   (twiddle_write_data)
  );

  // bookkeeping
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("MISS %0t ps: %s", $time, what);
    end
  endtask

  // register state as written, and every state the snapshot may show
  core_config_t registers = RESET_CONFIG;
  core_config_t allowed [$];

  // twiddle table as written by the core
  logic [127:0] table_words [256];
  int           table_writes = 0;
  int           last_write_address = -1;
  time          last_write_time = 0;

  // twiddle writes only while idle
  // idle_history[2] is the condition at the negedge before the edge that registered idle.
  logic [2:0] idle_history = '0;

  logic clk_rst_n_before = 1'b0;
  time  core_reset_time = 0;

  always @(negedge clk_rst_n) begin
    core_reset_time = $time;
  end

  always @(negedge clk) begin
    clk_rst_n_before <= clk_rst_n;
    idle_history <= {idle_history[1:0], !config_snapshot.engine_enable && ingress_idle && !sequencer_busy
                                        && !summation_busy && !egress_busy};
    if (twiddle_write === 1'b1) begin
      check(idle_history[1] === 1'b1, "twiddle write while not idle");
      check(clk_rst_n_before === 1'b1, "twiddle write decided in core reset");
      table_words[twiddle_write_address] = twiddle_write_data;
      table_writes++;
      last_write_address = twiddle_write_address;
      last_write_time = $time;
    end
  end

  // snapshot monitor
  // The snapshot shows only whole register states, never a mixture of two.
  core_config_t last_snapshot = RESET_CONFIG;

  always @(negedge clk) begin
    if (clk_rst_n === 1'b1 && config_snapshot !== last_snapshot) begin
      automatic bit found = config_snapshot == RESET_CONFIG;
      foreach (allowed[i]) begin
        if (allowed[i] == config_snapshot) begin
          found = 1'b1;
        end
      end
      check(found, $sformatf("snapshot %h is no register state (registers %h)", config_snapshot, registers));
    end
    last_snapshot = config_snapshot;
  end

  // snapshots that enable the engine
  int  enable_snapshots = 0;
  time enable_time = 0;

  always @(posedge config_snapshot.engine_enable) begin
    enable_snapshots++;
    enable_time = $time;
  end

  // reg_ack low in reset
  always @(negedge reg_clk) begin
    if (reg_clk_rst_n === 1'b0) begin
      check(reg_ack === 1'b0, "reg_ack high in register reset");
    end
  end

  // every read of STATUS: COMMIT_READY is IDLE and CORE_READY with ENGINE_ENABLE at 0
  logic status_read = 1'b0;

  always @(posedge reg_clk) begin
    status_read <= reg_req && !reg_we && reg_addr[11:2] == STATUS[11:2];
  end

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && status_read) begin
      check(reg_rdata[3] === (reg_rdata[0] && reg_rdata[1] && !registers.engine_enable),
            $sformatf("STATUS %h has COMMIT_READY %b with ENGINE_ENABLE %b", reg_rdata, reg_rdata[3],
                      registers.engine_enable));
    end
  end

  // register master
  int last_cycles;
  int longest_local = 0;
  int longest_commit = 0;

  task automatic access(input logic we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    last_cycles = 0;
    forever begin
      @(negedge reg_clk);
      last_cycles++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (last_cycles > 200) begin
        check(1'b0, $sformatf("no ack for address %h", address));
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    @(negedge reg_clk);
    check(reg_ack === 1'b0, "reg_ack longer than one cycle");
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    // The register takes the value before the ack, so the model moves first.
    if (address == CONTROL) begin
      registers.engine_enable = data[0];
    end
    for (int i = 0; i < STREAMS; i++) begin
      if (address[11:2] == STREAM0[11:2] + 10'(i)) begin
        registers.streams[i] = '{enable: data[0], cell_shift: data[3:1], ports: data[5:4]};
      end
    end
    allowed.push_back(registers);
    access(1'b1, address, data, unused);
    check(last_cycles <= 4, $sformatf("write of %h took %0d cycles", address, last_cycles));
    longest_local = last_cycles > longest_local ? last_cycles : longest_local;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
    check(last_cycles <= 4, $sformatf("read of %h took %0d cycles", address, last_cycles));
    longest_local = last_cycles > longest_local ? last_cycles : longest_local;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("read %h gave %h, expected %h", address, data, expected));
  endtask

  // An access at the port's fastest, raised at this falling edge, two cycles after the last
  task automatic quick_access(input logic we, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    if (we && address == CONTROL) begin
      registers.engine_enable = data[0];
      allowed.push_back(registers);
    end
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = address;
    reg_wdata = data;
    last_cycles = 0;
    do begin
      @(negedge reg_clk);
      last_cycles++;
    end while (reg_ack !== 1'b1 && last_cycles < 20);
    check(reg_ack === 1'b1, $sformatf("no ack for address %h", address));
    rdata = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  // commit with its outcome
  task automatic commit(output int cycles);
    logic [31:0] unused;
    access(1'b1, TWIDDLE_COMMIT, $urandom, unused);
    cycles = last_cycles;
    check(cycles <= 16, $sformatf("commit took %0d cycles", cycles));
    longest_commit = cycles > longest_commit ? cycles : longest_commit;
  endtask

  task automatic stage_word(input logic [7:0] address, input logic [127:0] word);
    write_register(TWIDDLE_ADDRESS, 32'(address));
    for (int i = 0; i < 4; i++) begin
      write_register(TWIDDLE_DATA0 + 12'(4 * i), word[32 * i +: 32]);
    end
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic wait_settled;
    // Two round trips of the continuous handshakes
    wait_reg(12);
  endtask

  task automatic pulse_errors(input int descriptors, input int lengths);
    for (int i = 0; i < descriptors || i < lengths; i++) begin
      @(posedge clk);
      #100;
      descriptor_error = i < descriptors;
      length_error = i < lengths;
    end
    @(posedge clk);
    #100;
    descriptor_error = 1'b0;
    length_error = 1'b0;
  endtask

  task automatic reset_core(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic reset_registers(input int length_ps);
    reg_rst_n = 1'b0;
    #(length_ps);
    reg_rst_n = 1'b1;
    registers = RESET_CONFIG;
    allowed.push_back(registers);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // tests
  task automatic test_reset_values;
    expect_register(INFO, INFO_VALUE);
    expect_register(CONTROL, 32'h0);
    expect_register(ERRORS, 32'h0);
    for (int i = 0; i < STREAMS; i++) begin
      expect_register(STREAM0 + 12'(4 * i), 32'h1);
    end
    expect_register(TWIDDLE_ADDRESS, 32'h0);
    for (int i = 0; i < 4; i++) begin
      expect_register(TWIDDLE_DATA0 + 12'(4 * i), 32'h0);
    end
    expect_register(TWIDDLE_COMMIT, 32'h0);
    wait_settled();
    expect_register(STATUS, 32'hB);
    expect_register(DESCRIPTOR_COUNT, 32'h0);
    expect_register(LENGTH_COUNT, 32'h0);
    check(config_valid === 1'b1, "no snapshot after reset");
    check(config_snapshot == RESET_CONFIG, "snapshot differs from the reset values");
  endtask

  task automatic test_register_map;
    logic [31:0] value;
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h058, 12'h05C, 12'h080, 12'h420, 12'hFFC};

    // read-write registers keep only their fields
    write_register(CONTROL, 32'hFFFF_FFFF);
    expect_register(CONTROL, 32'h1);
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'h0);
    for (int i = 0; i < STREAMS; i++) begin
      value = $urandom;
      write_register(STREAM0 + 12'(4 * i), value);
      expect_register(STREAM0 + 12'(4 * i), value & 32'h3F);
    end
    value = $urandom;
    write_register(TWIDDLE_ADDRESS, value);
    expect_register(TWIDDLE_ADDRESS, value & 32'hFF);
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      write_register(TWIDDLE_DATA0 + 12'(4 * i), value);
      expect_register(TWIDDLE_DATA0 + 12'(4 * i), value);
    end

    // byte address bits 1:0 are ignored
    value = $urandom;
    write_register(TWIDDLE_DATA0 + 12'd3, value);
    expect_register(TWIDDLE_DATA0 + 12'd1, value);

    // read-only registers ignore writes
    write_register(INFO, 32'hFFFF_FFFF);
    expect_register(INFO, INFO_VALUE);
    write_register(DESCRIPTOR_COUNT, 32'hFFFF_FFFF);
    write_register(LENGTH_COUNT, 32'hFFFF_FFFF);
    write_register(STATUS, 32'h0);
    wait_settled();
    expect_register(DESCRIPTOR_COUNT, 32'h0);
    expect_register(LENGTH_COUNT, 32'h0);
    expect_register(STATUS, 32'hB);

    // unmapped addresses read 0 and are acknowledged
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0);
    end
    expect_register(ERRORS, 32'h0);

    // a slow master gets one ack per access
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = INFO;
    @(negedge reg_clk);
    check(reg_ack === 1'b1, "ack one cycle after the request");
    repeat (4) begin
      @(negedge reg_clk);
      check(reg_ack === 1'b0, "second ack while the request stays high");
    end
    reg_req = 1'b0;
    expect_register(INFO, INFO_VALUE);

    // every stream register reaches the snapshot whole
    for (int round = 0; round < 20; round++) begin
      write_register(STREAM0 + 12'(4 * $urandom_range(0, STREAMS - 1)), $urandom);
      if (round % 4 == 0) begin
        write_register(CONTROL, 32'(round % 8 == 0));
      end
    end
    wait_settled();
    check(config_snapshot == registers, "snapshot differs from the registers");
    write_register(CONTROL, 32'h0);
    wait_settled();
  endtask

  task automatic test_status;
    logic [31:0] value;
    logic [31:0] length;

    // counters and sticky bits
    pulse_errors(3, 5);
    wait_settled();
    expect_register(DESCRIPTOR_COUNT, 32'd3);
    expect_register(LENGTH_COUNT, 32'd5);
    expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
    expect_register(STATUS, 32'hF);
    write_register(ERRORS, 32'h0);
    expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
    write_register(ERRORS, 32'(ERROR_DESCRIPTOR));
    expect_register(ERRORS, 32'(ERROR_LENGTH));
    expect_register(STATUS, 32'hF);
    write_register(ERRORS, 32'hFFFF_FFFF);
    expect_register(ERRORS, 32'h0);
    expect_register(STATUS, 32'hB);
    wait_settled();
    expect_register(ERRORS, 32'h0);
    pulse_errors(0, 1);
    wait_settled();
    expect_register(ERRORS, 32'(ERROR_LENGTH));
    expect_register(LENGTH_COUNT, 32'd6);
    write_register(ERRORS, 32'hF);

    // a set in the cycle of a clear wins
    for (int round = 0; round < 4; round++) begin
      write_register(ERRORS, 32'hF);
      pulse_errors(1, 0);
      while (u_reg_port.status_request_sync == u_reg_port.status_acknowledge
             || status_hold.descriptor_errors == u_reg_port.status.descriptor_errors) begin
        @(negedge reg_clk);
      end
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = ERRORS;
      reg_wdata = 32'(ERROR_DESCRIPTOR);
      check(u_reg_port.error_set[0] === 1'b1 && u_reg_port.state == u_reg_port.IDLE,
            "set and clear are not in one cycle");
      @(negedge reg_clk);
      check(reg_ack === 1'b1, "no ack for the clear");
      reg_req = 1'b0;
      @(negedge reg_clk);
      expect_register(ERRORS, 32'(ERROR_DESCRIPTOR));
    end
    write_register(ERRORS, 32'hF);

    // idle follows the core
    for (int i = 0; i < 5; i++) begin
      ingress_idle = i != 0;
      sequencer_busy = i == 1;
      summation_busy = i == 2;
      egress_busy = i == 3;
      wait_settled();
      expect_register(STATUS, i == 4 ? 32'hB : 32'h2);
    end
    write_register(CONTROL, 32'h1);
    wait_settled();
    expect_register(STATUS, 32'h2);
    write_register(CONTROL, 32'h0);
    wait_settled();
    expect_register(STATUS, 32'hB);

    // Both counters stop at 0xFFFF. The error that reaches it sets the bit once,
    // and later ones leave a cleared bit clear.
    read_register(DESCRIPTOR_COUNT, value);
    read_register(LENGTH_COUNT, length);
    pulse_errors(65534 - int'(value), 65534 - int'(length));
    wait_settled();
    expect_register(DESCRIPTOR_COUNT, 32'hFFFE);
    expect_register(LENGTH_COUNT, 32'hFFFE);
    write_register(ERRORS, 32'hF);
    expect_register(STATUS, 32'hB);
    pulse_errors(1, 1);
    wait_settled();
    expect_register(DESCRIPTOR_COUNT, 32'hFFFF);
    expect_register(LENGTH_COUNT, 32'hFFFF);
    expect_register(ERRORS, 32'(ERROR_DESCRIPTOR | ERROR_LENGTH));
    expect_register(STATUS, 32'hF);
    write_register(ERRORS, 32'hF);
    pulse_errors(3, 2);
    wait_settled();
    expect_register(DESCRIPTOR_COUNT, 32'hFFFF);
    expect_register(LENGTH_COUNT, 32'hFFFF);
    expect_register(ERRORS, 32'h0);
    expect_register(STATUS, 32'hB);
    wait_settled();
    expect_register(ERRORS, 32'h0);
    write_register(ERRORS, 32'hF);
  endtask

  task automatic test_commit;
    logic [127:0] word;
    int           cycles;
    int           writes;

    // accepted while idle, with the address advancing
    for (int i = 0; i < 6; i++) begin
      word = random_word();
      writes = table_writes;
      stage_word(8'(250 + i), word);
      commit(cycles);
      check(table_writes == writes + 1, "accepted commit wrote no word");
      check(last_write_address == (250 + i) % 256, "commit wrote the wrong address");
      check(table_words[(250 + i) % 256] === word, "commit wrote the wrong word");
      expect_register(TWIDDLE_ADDRESS, (251 + i) % 256);
      expect_register(ERRORS, 32'h0);
    end

    // back to back from the advanced address
    write_register(TWIDDLE_ADDRESS, 32'd16);
    for (int i = 0; i < 8; i++) begin
      word = random_word();
      for (int j = 0; j < 4; j++) begin
        write_register(TWIDDLE_DATA0 + 12'(4 * j), word[32 * j +: 32]);
      end
      commit(cycles);
      check(table_words[16 + i] === word, "back-to-back commit wrote the wrong word");
    end
    writes = table_writes;
    for (int i = 0; i < 8; i++) begin
      commit(cycles);
    end
    check(table_writes == writes + 8, "back-to-back commits lost a write");
    expect_register(TWIDDLE_ADDRESS, 32'd32);

    // refused while the engine is enabled or not drained
    for (int i = 0; i < 5; i++) begin
      write_register(CONTROL, 32'(i == 0));
      ingress_idle = i != 1;
      sequencer_busy = i == 2;
      summation_busy = i == 3;
      egress_busy = i == 4;
      wait_settled();
      writes = table_writes;
      stage_word(8'd40, random_word());
      commit(cycles);
      check(table_writes == writes, "refused commit wrote a word");
      expect_register(TWIDDLE_ADDRESS, 32'd40);
      expect_register(ERRORS, 32'(ERROR_COMMIT_REFUSED));
      write_register(ERRORS, 32'(ERROR_COMMIT_REFUSED));
      expect_register(ERRORS, 32'h0);
    end
    write_register(CONTROL, 32'h0);
    ingress_idle = 1'b1;
    sequencer_busy = 1'b0;
    summation_busy = 1'b0;
    egress_busy = 1'b0;
    wait_settled();
  endtask

  task automatic test_core_reset;
    logic [31:0] value;
    int          cycles;
    int          writes;
    core_config_t written;
    logic [31:0] count;

    // configuration survives in the registers and comes back to the core
    write_register(CONTROL, 32'h1);
    write_register(STREAM0 + 12'd8, 32'h2B);
    written = registers;
    wait_settled();
    pulse_errors(4, 2);
    wait_settled();
    write_register(ERRORS, 32'hF);
    read_register(DESCRIPTOR_COUNT, count);

    fork
      reset_core(200_000);
      begin
        // while in reset: counters from the last status, not ready, commit refused at once
        wait_reg(4);
        check(config_valid === 1'b0, "config_valid high in core reset");
        expect_register(STATUS, 32'h0);
        expect_register(DESCRIPTOR_COUNT, count);
        writes = table_writes;
        commit(cycles);
        check(cycles <= 4, "commit waited on the core in reset");
        check(table_writes == writes, "commit in core reset wrote a word");
        expect_register(ERRORS, 32'(ERROR_CORE_IN_RESET));
        write_register(ERRORS, 32'hF);
      end
    join
    wait_settled();
    wait_settled();
    check(config_valid === 1'b1, "no snapshot after the core reset");
    check(config_snapshot == written, "snapshot after the core reset differs from the registers");
    expect_register(DESCRIPTOR_COUNT, 32'd0);
    expect_register(LENGTH_COUNT, 32'd0);
    expect_register(ERRORS, 32'h0);
    write_register(CONTROL, 32'h0);
    wait_settled();
    expect_register(STATUS, 32'hB);

    // an error right after the reset is not lost in the first status
    fork
      reset_core(20_000);
      begin
        @(posedge rst_n);
        repeat (6) @(posedge clk);
        pulse_errors(1, 0);
      end
    join
    wait_settled();
    wait_settled();
    expect_register(DESCRIPTOR_COUNT, 32'd1);
    expect_register(ERRORS, 32'(ERROR_DESCRIPTOR));
    write_register(ERRORS, 32'hF);

    // a short reset of four core cycles is still seen by a commit
    for (int round = 0; round < 4; round++) begin
      @(negedge reg_clk);
      #($urandom_range(0, REG_PERIOD - 1));
      reset_core(4 * 889);
      writes = table_writes;
      commit(cycles);
      read_register(ERRORS, value);
      check(value == 32'(ERROR_CORE_IN_RESET), $sformatf("commit after a short core reset gave errors %h", value));
      check(table_writes == writes, "commit after a short core reset wrote a word");
      write_register(ERRORS, 32'hF);
      wait_settled();
      wait_settled();
    end

    // accesses in the first cycle after the core reset
    fork
      reset_core(30_000);
      begin
        @(posedge clk_rst_n);
        read_register(CONTROL, value);
        check(value == 32'h0, "first read after core reset");
        commit(cycles);
        read_register(ERRORS, value);
        check(value == 32'(ERROR_CORE_IN_RESET), "commit right after the core reset was not refused as in reset");
        write_register(ERRORS, 32'hF);
      end
    join
    wait_settled();
    wait_settled();
  endtask

  // core reset at every point of a commit
  task automatic test_commit_core_reset_sweep;
    logic [31:0]  value;
    logic [127:0] word;
    logic [7:0]   address;
    int           cycles;
    int           writes;
    int           accepted = 0;
    int           aborted = 0;
    time          reset_time;

    for (int offset = 0; offset < 60_000; offset += 1_500) begin
      address = 8'($urandom);
      word = random_word();
      stage_word(address, word);
      writes = table_writes;
      fork
        commit(cycles);
        begin
          @(posedge commit_request);
          #(offset);
          reset_time = $time;
          reset_core(4 * 889 + $urandom_range(0, 20_000));
        end
      join
      read_register(ERRORS, value);
      if (value == 0) begin
        accepted++;
        check(table_writes == writes + 1 && table_words[address] === word, "accepted commit around a core reset");
        expect_register(TWIDDLE_ADDRESS, (int'(address) + 1) % 256);
      end else begin
        aborted++;
        check(value == 32'(ERROR_CORE_IN_RESET), $sformatf("commit around a core reset gave errors %h", value));
        check(table_writes == writes || last_write_time < core_reset_time + 889, "word written after the core reset");
        expect_register(TWIDDLE_ADDRESS, 32'(address));
      end
      write_register(ERRORS, 32'hF);
      wait_settled();
      wait_settled();

      // the next commit is normal
      word = random_word();
      stage_word(address, word);
      commit(cycles);
      check(table_words[address] === word, "commit after a core reset");
      expect_register(ERRORS, 32'h0);
    end
    check(accepted > 0 && aborted > 0, $sformatf("sweep reached %0d accepted and %0d aborted", accepted, aborted));
  endtask

  // register reset at every point of the handshakes
  task automatic test_register_reset_sweep;
    logic [31:0]  value;
    logic [127:0] word;
    int           cycles;
    core_config_t kept;
    bit           completed;
    bit           in_reset;

    for (int offset = 0; offset < 60_000; offset += 2_500) begin
      write_register(CONTROL, 32'h1);
      write_register(STREAM0 + 12'(4 * $urandom_range(0, 7)), $urandom);
      kept = registers;
      pulse_errors($urandom_range(1, 3), $urandom_range(1, 3));
      wait_settled();
      write_register(CONTROL, 32'h0);
      kept = registers;
      wait_settled();
      write_register(ERRORS, 32'hF);
      stage_word(8'd7, random_word());
      completed = 1'b0;
      in_reset = 1'b0;
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = 1'b1;
      reg_addr = TWIDDLE_COMMIT;
      fork
        begin
          while (!completed && !in_reset) begin
            @(negedge reg_clk);
            if (reg_ack === 1'b1 && !in_reset) begin
              completed = 1'b1;
              reg_req = 1'b0;
            end
          end
        end
        begin
          @(posedge commit_request);
          #(offset);
          reg_rst_n = 1'b0;
          in_reset = 1'b1;
          registers = RESET_CONFIG;
          allowed.push_back(registers);
        end
      join

      // the core keeps its snapshot while the register port is in reset
      repeat (4) begin
        @(negedge reg_clk);
        check(config_snapshot == kept, "snapshot moved in register reset");
      end

      // a request raised during the reset waits for its end
      reg_req = 1'b0;
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = CONTROL;
      @(negedge reg_clk);
      check(config_snapshot == kept, "snapshot moved in register reset");
      reg_rst_n = 1'b1;

      // the request raised in reset completes after it
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < 10) begin
        @(negedge reg_clk);
        cycles++;
      end
      check(reg_ack === 1'b1 && reg_rdata === 32'h0, "request raised in register reset");
      reg_req = 1'b0;
      @(negedge reg_clk);

      // a commit right after the reset completes normally
      word = random_word();
      for (int j = 0; j < 4; j++) begin
        write_register(TWIDDLE_DATA0 + 12'(4 * j), word[32 * j +: 32]);
      end
      commit(cycles);
      check(table_words[0] === word, "commit after a register reset");
      expect_register(TWIDDLE_ADDRESS, 32'd1);
      expect_register(ERRORS, 32'h0);
      wait_settled();
      check(config_snapshot == RESET_CONFIG, "snapshot did not take the reset values");
      expect_register(ERRORS, 32'h0);
      expect_register(STATUS, 32'hB);
    end
  endtask

  // register reset with an access in its first cycle
  task automatic test_register_reset_first_cycle;
    logic [31:0] value;
    int          cycles;

    for (int round = 0; round < 4; round++) begin
      write_register(STREAM0, 32'h3E);
      wait_settled();
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      registers = RESET_CONFIG;
      allowed.push_back(registers);
      wait_reg(6);
      reg_rst_n = 1'b1;
      @(posedge reg_clk_rst_n);
      case (round)
        0: expect_register(STREAM0, 32'h1);
        1: begin
          write_register(CONTROL, 32'h1);
          expect_register(CONTROL, 32'h1);
          write_register(CONTROL, 32'h0);
        end
        // before the first status has crossed, and once it has
        3: begin
          expect_register(STATUS, 32'h0);
          wait_settled();
          expect_register(STATUS, 32'hB);
        end
        default: begin
          commit(cycles);
          read_register(ERRORS, value);
          check(value == 32'h0, "commit in the first cycle after a register reset");
        end
      endcase
      wait_settled();
      check(config_snapshot == registers, "snapshot after a register reset");
    end
  endtask

  // STATUS.COMMIT_READY at its limits
  task automatic test_commit_ready;
    logic [31:0]  value;
    logic [127:0] word;
    int           cycles;
    int           writes;
    int           polls;
    int           snapshots;
    int           taken = 0;
    int           refused = 0;
    int           accepted = 0;

    // ENGINE_ENABLE clears it at once, while IDLE still reads 1 from the last status
    expect_register(STATUS, 32'hB);
    write_register(CONTROL, 32'h1);
    expect_register(STATUS, 32'h3);
    wait_settled();
    expect_register(STATUS, 32'h2);
    write_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h2);
    wait_settled();
    expect_register(STATUS, 32'hB);

    // ENGINE_ENABLE written 1 and then 0 within one status crossing, at each phase of the
    // configuration handshake. The core may or may not take the 1; either way the bit is back
    // with IDLE, and a commit after it is accepted.
    for (int round = 0; round < 12; round++) begin
      word = random_word();
      stage_word(8'(100 + round), word);
      @(config_request);
      wait_reg(1 + round % 3);
      snapshots = enable_snapshots;
      quick_access(1'b1, CONTROL, 32'h1, value);
      if (round >= 6) begin
        quick_access(1'b0, STATUS, 32'h0, value);
        check(value === 32'h3, $sformatf("STATUS %h right after ENGINE_ENABLE is written 1", value));
      end
      quick_access(1'b1, CONTROL, 32'h0, value);
      polls = 0;
      do begin
        read_register(STATUS, value);
        polls++;
      end while (value !== 32'hB && polls < 20);
      check(value === 32'hB, $sformatf("STATUS %h after an enable pulse", value));
      wait_settled();
      expect_register(STATUS, 32'hB);
      taken += enable_snapshots != snapshots;
      writes = table_writes;
      commit(cycles);
      check(table_writes == writes + 1 && table_words[100 + round] === word, "commit after an enable pulse");
      expect_register(ERRORS, 32'h0);
    end
    $display("enable pulses: %0d of 12 taken by the core", taken);
    check(taken > 0 && taken < 12, $sformatf("the core took %0d of 12 enable pulses", taken));

    // ENGINE_ENABLE written 1 between the read and the commit. With an access between the
    // write and the commit the enable has reached the core first, and the commit is refused.
    // A commit raised right after the write can meet the enable in the same core cycle and is
    // then carried out, before the engine has started.
    for (int round = 0; round < 12; round++) begin
      word = random_word();
      stage_word(8'd120, word);
      expect_register(STATUS, 32'hB);
      @(config_request);
      wait_reg(1 + round % 3);
      writes = table_writes;
      quick_access(1'b1, CONTROL, 32'h1, value);
      if (round >= 6) begin
        quick_access(1'b0, CONTROL, 32'h0, value);
      end
      quick_access(1'b1, TWIDDLE_COMMIT, 32'h1, value);
      read_register(ERRORS, value);
      if (value == 32'(ERROR_COMMIT_REFUSED)) begin
        refused++;
        check(table_writes == writes, "commit refused after an enable wrote a word");
        expect_register(TWIDDLE_ADDRESS, 32'd120);
      end else begin
        accepted++;
        check(round < 6, "commit accepted with an access between the enable and the commit");
        check(value == 0 && table_writes == writes + 1 && table_words[120] === word,
              $sformatf("commit after an enable gave errors %h", value));
        check(last_write_time < enable_time + 2 * 889, "commit accepted after the enable had reached the core");
        expect_register(TWIDDLE_ADDRESS, 32'd121);
      end
      write_register(CONTROL, 32'h0);
      wait_settled();
      write_register(ERRORS, 32'hF);
      expect_register(STATUS, 32'hB);
    end
    $display("commit after an enable: %0d refused, %0d accepted", refused, accepted);
    check(accepted > 0 && refused > 6, $sformatf("commits after an enable: %0d refused, %0d accepted", refused, accepted));

    // Core reset with the engine idle: IDLE from the last status, CORE_READY and the bit 0,
    // until CORE_READY is back
    rst_n = 1'b0;
    wait_reg(4);
    for (int i = 0; i < 4; i++) begin
      expect_register(STATUS, 32'h1);
    end
    rst_n = 1'b1;
    polls = 0;
    do begin
      read_register(STATUS, value);
      check(value === 32'h1 || value === 32'hB, $sformatf("STATUS %h after a core reset with the engine idle", value));
      polls++;
    end while (value !== 32'hB && polls < 40);
    check(polls > 1, "CORE_READY in the first read after a core reset");
    wait_settled();
    expect_register(STATUS, 32'hB);
  endtask

  // watchdog
  initial begin
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

  initial begin
    allowed.push_back(RESET_CONFIG);
    #(3 * REG_PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_reg(2);

    test_reset_values();
    test_register_map();
    test_status();
    test_commit();
    test_core_reset();
    test_commit_ready();
    test_commit_core_reset_sweep();
    test_register_reset_sweep();
    test_register_reset_first_cycle();

    $display("longest local access %0d cycles, longest commit %0d cycles", longest_local, longest_commit);
    $display("%0d checks, %0d misses", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
