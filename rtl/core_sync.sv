// Core side of the register port crossings
// We take each configuration word that the register port sends into the snapshot, and send the
// status (idle, ready and the two error counters) back continuously. A twiddle commit is written
// into the table when the engine is idle and refused otherwise, and the answer is held until the
// register port drops its request.
//
// After a reset we hold core_resetting high for 128 more cycles, which the register port sees
// within four reg_clk cycles. Until then we neither send status nor take a commit. By then our
// synchronizers show the register port's acknowledges again, so the status word never changes
// while the register port may still be taking the one from before the reset, and a commit request
// from before the reset has been withdrawn. The status word and the commit answer have no reset
// for the same reason.
module core_sync
  import tx_ifft_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // configuration from the register port
  input  core_config_t     config_hold,
  input  logic             config_request,
  output logic             config_acknowledge,

  // status to the register port
  output core_status_t     status_hold,
  output logic             status_fresh,
  output logic             status_request,
  input  logic             status_acknowledge,

  // twiddle commit from the register port
  input  logic             commit_request,
  input  logic [7:0]       commit_address,
  input  logic [127:0]     commit_data,
  output logic             commit_acknowledge,
  output logic             commit_accepted,

  // reset state to the register port
  output logic             core_resetting,

  // core
  output core_config_t     config_snapshot,
  output logic             config_valid,
  input  logic             descriptor_error,
  input  logic             length_error,
  input  logic             ingress_idle,
  input  logic             sequencer_busy,
  input  logic             summation_busy,
  input  logic             egress_busy,

  // twiddle table
  output logic             twiddle_write,
  output logic [7:0]       twiddle_write_address,
  output logic [127:0]     twiddle_write_data
);

  localparam core_config_t RESET_CONFIG = '{
    engine_enable: 1'b0,
    streams: {STREAMS{stream_config_t'{enable: 1'b1, cell_shift: 3'd0, ports: 2'd0}}}
  };

  logic        config_request_sync;
  logic        status_acknowledge_sync;
  logic        commit_request_sync;

  logic [6:0]  reset_count;
  logic        idle;
  logic [15:0] descriptor_errors;
  logic [15:0] length_errors;
  logic        fresh;
  logic        status_load;

  logic        commit_seen;
  logic        commit_start;
  logic        commit_pending;
  logic        commit_answered;
  logic        commit_clk;

  // synchronizers from reg_clk
  sync_2ff u_config_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (config_request),
    .q    (config_request_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (status_acknowledge),
    .q    (status_acknowledge_sync)
  );

  sync_2ff u_commit_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (commit_request),
    .q    (commit_request_sync)
  );

  // reset stretch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= '0;
      core_resetting <= 1'b1;
    end else if (core_resetting) begin
      reset_count <= reset_count + 7'd1;
      core_resetting <= reset_count != 7'd127;
    end
  end

  // configuration receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_snapshot <= RESET_CONFIG;
      config_valid <= 1'b0;
    end else if (config_request_sync != config_acknowledge) begin
      config_acknowledge <= config_request_sync;
      config_snapshot <= config_hold;
      config_valid <= 1'b1;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !config_snapshot.engine_enable && ingress_idle && !sequencer_busy && !summation_busy && !egress_busy;
    end
  end

  // error counters
  // Each stops at 0xFFFF, so that a full count reads as 65,535 or more and no longer changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_errors <= '0;
      length_errors <= '0;
    end else begin
      if (descriptor_error && !(&descriptor_errors)) begin
        descriptor_errors <= descriptor_errors + 16'd1;
      end
      if (length_error && !(&length_errors)) begin
        length_errors <= length_errors + 16'd1;
      end
    end
  end

  // status sender
  assign status_load = !core_resetting && status_request == status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      fresh <= 1'b1;
    end else if (status_load) begin
      status_request <= !status_request;
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && status_load) begin
      status_hold.idle <= idle;
      status_hold.ready <= config_valid;
      status_hold.descriptor_errors <= descriptor_errors;
      status_hold.length_errors <= length_errors;
      status_fresh <= fresh;
    end
  end

  // twiddle commit
  assign commit_start = commit_request_sync && !commit_seen && !core_resetting;

  // A request that is still high when the stretch ends is from before the reset and is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
    end else begin
      commit_seen <= commit_request_sync;
    end
  end

  clock_gate u_commit_gate (
    .clk        (clk),
    .enable     (commit_start),
    .test_enable(scan_en),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    twiddle_write_address <= commit_address;
    twiddle_write_data <= commit_data;
  end

  // The answer has no reset, since the register port may be sampling it when a reset clears
  // commit_acknowledge.
  always_ff @(posedge clk) begin
    if (rst_n && commit_pending) begin
      commit_accepted <= idle;
    end
  end

  // The decision and the write use the idle of one cycle. A snapshot that enables the engine in
  // that cycle starts only the ingress, which needs a whole load before the first twiddle read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_answered <= 1'b0;
      commit_acknowledge <= 1'b0;
      twiddle_write <= 1'b0;
    end else begin
      commit_pending <= commit_start;
      commit_answered <= commit_pending;
      twiddle_write <= commit_pending && idle;
      if (commit_answered) begin
        commit_acknowledge <= 1'b1;
      end else if (!commit_request_sync) begin
        commit_acknowledge <= 1'b0;
      end
    end
  end

endmodule
