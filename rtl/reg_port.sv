// Register port on reg_clk
// We answer each four-phase access from the local registers, or, for a twiddle commit, after a
// four-phase request to the core with the staged word held. The configuration registers are sent
// to the core continuously by a two-phase toggle with held data, and the core's status comes back
// the same way. The core's reset state arrives through a synchronizer, so a commit never waits on
// a core in reset.
//
// A reset here drops our toggles and the commit request, but config_hold has no reset, so the core
// takes at most the same held word again and keeps its snapshot. The core follows a dropped request
// within a few clk cycles, well inside our minimum reset of four cycles, and we wait three cycles
// after the reset for the synchronizers to fill, so every handshake restarts from settled values.
// A core reset clears the core's acknowledges: an open configuration or status handshake then
// either completes or is answered after the reset, and an open commit ends with CORE_IN_RESET.
module reg_port
  import tx_ifft_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             scan_en,

  // register access
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // configuration to the core
  output core_config_t     config_hold,
  output logic             config_request,
  input  logic             config_acknowledge,

  // status from the core
  input  core_status_t     status_hold,
  input  logic             status_fresh,
  input  logic             status_request,
  output logic             status_acknowledge,

  // twiddle commit
  output logic             commit_request,
  output logic [7:0]       commit_address,
  output logic [127:0]     commit_data,
  input  logic             commit_acknowledge,
  input  logic             commit_accepted,

  // core reset state
  input  logic             core_resetting
);

  // word addresses
  localparam logic [9:0] ADDRESS_INFO             = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL          = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS           = 10'h002;
  localparam logic [9:0] ADDRESS_ERRORS           = 10'h003;
  localparam logic [9:0] ADDRESS_DESCRIPTOR_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_LENGTH_COUNT     = 10'h005;
  localparam logic [9:0] ADDRESS_STREAM0          = 10'h008;
  localparam logic [9:0] ADDRESS_TWIDDLE_ADDRESS  = 10'h010;
  localparam logic [9:0] ADDRESS_TWIDDLE_DATA0    = 10'h011;
  localparam logic [9:0] ADDRESS_TWIDDLE_COMMIT   = 10'h015;

  // error bits
  localparam int ERROR_DESCRIPTOR     = 0;
  localparam int ERROR_LENGTH         = 1;
  localparam int ERROR_COMMIT_REFUSED = 2;
  localparam int ERROR_CORE_IN_RESET  = 3;

  // INFO.REVISION of this register map
  localparam logic [3:0] REVISION = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    RELEASE,
    COMMIT_START,
    COMMIT_WAIT,
    COMMIT_RESULT
  } state_t;

  state_t state;
  logic   acknowledge;

  logic [9:0] word;
  logic       access;
  logic       write;

  logic              engine_enable;
  stream_config_t    streams [STREAMS];
  logic [3:0]        errors;
  logic [3:0]        error_set;
  logic [7:0]        twiddle_address;
  logic [127:0]      twiddle_data;

  logic              settled;
  logic [1:0]        settle_count;

  logic              config_acknowledge_sync;
  logic              status_request_sync;
  logic              commit_acknowledge_sync;
  logic              core_in_reset;

  core_status_t      status;
  logic              status_is_fresh;
  logic              status_captured;
  logic              counters_known;
  logic [15:0]       previous_descriptor_errors;
  logic [15:0]       previous_length_errors;
  logic              descriptor_count_changed;
  logic              length_count_changed;

  logic              commit_result;
  logic [31:0]       read_value;
  logic              core_ready;
  logic              commit_ready;

  // Byte address bits 1:0 are ignored.
  assign word = reg_addr[11:2];
  assign access = state == IDLE && reg_req;
  assign write = access && reg_we;

  // synchronizers from clk
  sync_2ff u_config_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (config_acknowledge),
    .q    (config_acknowledge_sync)
  );

  sync_2ff u_status_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (status_request),
    .q    (status_request_sync)
  );

  sync_2ff u_commit_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (commit_acknowledge),
    .q    (commit_acknowledge_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_resetting),
    .q    (core_in_reset)
  );

  // synchronizer fill after reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = &settle_count;

  // access sequence
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      reg_rdata <= '0;
      commit_request <= 1'b0;
      commit_result <= 1'b0;
    end else begin
      acknowledge <= 1'b0;
      reg_rdata <= '0;
      case (state)
        IDLE: begin
          if (write && word == ADDRESS_TWIDDLE_COMMIT) begin
            state <= COMMIT_START;
          end else if (access) begin
            state <= RELEASE;
            acknowledge <= 1'b1;
            reg_rdata <= reg_we ? '0 : read_value;
          end
        end

        RELEASE: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end

        COMMIT_START: begin
          if (settled && core_in_reset) begin
            state <= RELEASE;
            acknowledge <= 1'b1;
          end else if (settled && !commit_acknowledge_sync) begin
            state <= COMMIT_WAIT;
            commit_request <= 1'b1;
          end
        end

        COMMIT_WAIT: begin
          if (commit_acknowledge_sync) begin
            state <= COMMIT_RESULT;
            commit_request <= 1'b0;
            commit_result <= commit_accepted;
          end else if (core_in_reset) begin
            state <= RELEASE;
            commit_request <= 1'b0;
            acknowledge <= 1'b1;
          end
        end

        // COMMIT_RESULT, and the unused codes
        default: begin
          state <= RELEASE;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // The ack that was due at the edge where the reset arrives is masked.
  assign reg_ack = acknowledge && reg_rst_n;

  // configuration registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      engine_enable <= 1'b0;
      for (int i = 0; i < STREAMS; i++) begin
        streams[i] <= '{enable: 1'b1, cell_shift: 3'd0, ports: 2'd0};
      end
    end else if (write) begin
      if (word == ADDRESS_CONTROL) begin
        engine_enable <= reg_wdata[0];
      end
      for (int i = 0; i < STREAMS; i++) begin
        if (word == ADDRESS_STREAM0 + 10'(i)) begin
          streams[i] <= '{enable: reg_wdata[0], cell_shift: reg_wdata[3:1], ports: reg_wdata[5:4]};
        end
      end
    end
  end

  // twiddle address
  // An accepted commit advances the address; the access sequence keeps it from meeting a write.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      twiddle_address <= '0;
    end else if (state == COMMIT_RESULT && commit_result) begin
      twiddle_address <= twiddle_address + 8'd1;
    end else if (write && word == ADDRESS_TWIDDLE_ADDRESS) begin
      twiddle_address <= reg_wdata[7:0];
    end
  end

  // twiddle staging words
  // Each word has its own clock gate, open in reset so that the words clear.
  for (genvar w = 0; w < 4; w++) begin : staging
    logic        load;
    logic        gated_clk;
    logic [31:0] value;

    assign load = !reg_rst_n || (write && word == ADDRESS_TWIDDLE_DATA0 + 10'(w));

    clock_gate u_gate (
      .clk        (reg_clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reg_rst_n) begin
        value <= '0;
      end else begin
        value <= reg_wdata;
      end
    end

    assign twiddle_data[32*w +: 32] = value;
  end

  assign commit_address = twiddle_address;
  assign commit_data = twiddle_data;

  // configuration sender
  // The held word loads only when the last toggle has come back, so it is stable while the core
  // may sample it. It has no reset, so the core can take it again during our reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      config_request <= 1'b0;
    end else if (settled && config_request == config_acknowledge_sync) begin
      config_request <= !config_request;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && settled && config_request == config_acknowledge_sync) begin
      config_hold.engine_enable <= engine_enable;
      for (int i = 0; i < STREAMS; i++) begin
        config_hold.streams[i] <= streams[i];
      end
    end
  end

  // status receiver
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      status_acknowledge <= 1'b0;
      status_captured <= 1'b0;
      status <= '0;
      status_is_fresh <= 1'b0;
    end else begin
      status_captured <= 1'b0;
      if (status_request_sync != status_acknowledge) begin
        status_acknowledge <= status_request_sync;
        status_captured <= 1'b1;
        status <= status_hold;
        status_is_fresh <= status_fresh;
      end
    end
  end

  // counter changes
  // The first status after a core reset counts from zero. The first one after our own reset only
  // gives the baseline.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      counters_known <= 1'b0;
      previous_descriptor_errors <= '0;
      previous_length_errors <= '0;
    end else if (status_captured) begin
      counters_known <= 1'b1;
      previous_descriptor_errors <= status.descriptor_errors;
      previous_length_errors <= status.length_errors;
    end
  end

  always_comb begin
    if (status_is_fresh) begin
      descriptor_count_changed = status.descriptor_errors != '0;
      length_count_changed = status.length_errors != '0;
    end else begin
      descriptor_count_changed = counters_known && status.descriptor_errors != previous_descriptor_errors;
      length_count_changed = counters_known && status.length_errors != previous_length_errors;
    end
  end

  // sticky errors
  always_comb begin
    error_set = '0;
    error_set[ERROR_DESCRIPTOR] = status_captured && descriptor_count_changed;
    error_set[ERROR_LENGTH] = status_captured && length_count_changed;
    error_set[ERROR_COMMIT_REFUSED] = state == COMMIT_RESULT && !commit_result;
    error_set[ERROR_CORE_IN_RESET] = (state == COMMIT_START && settled && core_in_reset)
                                   || (state == COMMIT_WAIT && !commit_acknowledge_sync && core_in_reset);
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      errors <= '0;
    end else if (write && word == ADDRESS_ERRORS) begin
      errors <= (errors & ~reg_wdata[3:0]) | error_set;
    end else begin
      errors <= errors | error_set;
    end
  end

  // STATUS.COMMIT_READY comes from the same crossed status as IDLE and CORE_READY, so it is only
  // a hint: a CONTROL write or a core reset after the read still refuses or drops the commit.
  assign core_ready = status.ready && !core_in_reset;
  assign commit_ready = status.idle && core_ready && !engine_enable;

  // read data
  always_comb begin
    read_value = '0;
    case (word)
      ADDRESS_INFO: read_value[7:0] = {REVISION, 4'(LANES)};
      ADDRESS_CONTROL: read_value[0] = engine_enable;
      ADDRESS_STATUS: read_value[3:0] = {commit_ready, |errors, core_ready, status.idle};
      ADDRESS_ERRORS: read_value[3:0] = errors;
      ADDRESS_DESCRIPTOR_COUNT: read_value[15:0] = status.descriptor_errors;
      ADDRESS_LENGTH_COUNT: read_value[15:0] = status.length_errors;
      ADDRESS_TWIDDLE_ADDRESS: read_value[7:0] = twiddle_address;
      ADDRESS_TWIDDLE_DATA0: read_value = twiddle_data[31:0];
      ADDRESS_TWIDDLE_DATA0 + 10'd1: read_value = twiddle_data[63:32];
      ADDRESS_TWIDDLE_DATA0 + 10'd2: read_value = twiddle_data[95:64];
      ADDRESS_TWIDDLE_DATA0 + 10'd3: read_value = twiddle_data[127:96];
      default: begin
        for (int i = 0; i < STREAMS; i++) begin
          if (word == ADDRESS_STREAM0 + 10'(i)) begin
            read_value[5:0] = {streams[i].ports, streams[i].cell_shift, streams[i].enable};
          end
        end
      end
    endcase
  end

endmodule
