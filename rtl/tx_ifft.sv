// Transmit IFFT and summation block
module tx_ifft
  import tx_ifft_pkg::*;
#(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // deframer stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // DFE stream
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,
  input  logic         m_axis_tready,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic clk_rst_n;
  logic core_rst_n;
  logic port_rst_n;
  logic reg_clk_rst_n;

  // register port and core crossings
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

  // core configuration and status
  core_config_t config_snapshot;
  logic         config_valid;
  logic         descriptor_error;
  logic         length_error;
  logic         ingress_idle;
  logic         sequencer_busy;
  logic         summation_busy;
  logic         egress_busy;

  // twiddle table writes
  logic         twiddle_write;
  logic [7:0]   twiddle_write_address;
  logic [127:0] twiddle_write_data;

  // load region and beats
  logic         load_request;
  logic         load_half_size;
  logic         load_grant;
  logic         load_frame;
  logic         load_half;
  logic         load_valid;
  logic [8:0]   load_word;
  logic [255:0] load_data;
  logic         load_frame_out;

  // part records
  logic         part_valid;
  part_info_t   part_info;
  logic         part_ready;

  // bursts and summation reads
  logic         burst_start;
  burst_info_t  burst_info;
  logic         frame_read;
  logic         frame_read_frame;
  logic [8:0]   frame_read_word;
  logic [255:0] frame_read_data;
  logic         symbol_read;
  logic [7:0]   symbol_read_row;
  logic [255:0] symbol_read_data;

  // summation to egress
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [2:0]   beat_dest;

  // memory pins
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_write_data;
  logic [3:0][127:0] bank_read_data;
  logic              twiddle_memory_enable;
  logic              twiddle_memory_write;
  logic [7:0]        twiddle_memory_address;
  logic [127:0]      twiddle_memory_write_data;
  logic [127:0]      twiddle_memory_read_data;
  logic              symbol_memory_enable;
  logic              symbol_memory_write;
  logic [7:0]        symbol_memory_address;
  logic [255:0]      symbol_memory_write_data;
  logic [255:0]      symbol_memory_read_data;

  // reset synchronizers
  reset_sync u_clk_reset_sync (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .rst_n    (clk_rst_n)
  );

  // The core's reset, one stage past the synchronizer, in two copies with the same input.
  // The port copy sits at the south edge beside the stream ports' skid buffers, so that a
  // port closes and opens at the same edge as the logic behind it.
  always_ff @(posedge clk) begin
    core_rst_n <= clk_rst_n;
    port_rst_n <= clk_rst_n;
  end

  reset_sync u_reg_clk_reset_sync (
    .clk      (reg_clk),
    .raw_rst_n(reg_rst_n),
    .rst_n    (reg_clk_rst_n)
  );

  // register port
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
    .rst_n                (core_rst_n),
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

  // deframer side
  ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .config_snapshot (config_snapshot),
    .config_valid    (config_valid),
    .load_request    (load_request),
    .load_half_size  (load_half_size),
    .load_grant      (load_grant),
    .load_frame      (load_frame),
    .load_half       (load_half),
    .load_valid      (load_valid),
    .load_word       (load_word),
    .load_data       (load_data),
    .load_frame_out  (load_frame_out),
    .part_valid      (part_valid),
    .part_info       (part_info),
    .part_ready      (part_ready),
    .descriptor_error(descriptor_error),
    .length_error    (length_error),
    .ingress_idle    (ingress_idle)
  );

  // IFFT engine with the memory ports
  ifft_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .load_request             (load_request),
    .load_half_size           (load_half_size),
    .load_grant               (load_grant),
    .load_frame               (load_frame),
    .load_half                (load_half),
    .load_valid               (load_valid),
    .load_word                (load_word),
    .load_data                (load_data),
    .load_frame_out           (load_frame_out),
    .part_valid               (part_valid),
    .part_info                (part_info),
    .part_ready               (part_ready),
    .burst_start              (burst_start),
    .burst_info               (burst_info),
    .summation_busy           (summation_busy),
    .frame_read               (frame_read),
    .frame_read_frame         (frame_read_frame),
    .frame_read_word          (frame_read_word),
    .frame_read_data          (frame_read_data),
    .symbol_read              (symbol_read),
    .symbol_read_row          (symbol_read_row),
    .symbol_read_data         (symbol_read_data),
    .twiddle_write            (twiddle_write),
    .twiddle_write_address    (twiddle_write_address),
    .twiddle_write_data       (twiddle_write_data),
    .sequencer_busy           (sequencer_busy),
    .bank_enable              (bank_enable),
    .bank_write               (bank_write),
    .bank_address             (bank_address),
    .bank_write_data          (bank_write_data),
    .bank_read_data           (bank_read_data),
    .twiddle_memory_enable    (twiddle_memory_enable),
    .twiddle_memory_write     (twiddle_memory_write),
    .twiddle_memory_address   (twiddle_memory_address),
    .twiddle_memory_write_data(twiddle_memory_write_data),
    .twiddle_memory_read_data (twiddle_memory_read_data),
    .symbol_memory_enable     (symbol_memory_enable),
    .symbol_memory_write      (symbol_memory_write),
    .symbol_memory_address    (symbol_memory_address),
    .symbol_memory_write_data (symbol_memory_write_data),
    .symbol_memory_read_data  (symbol_memory_read_data)
  );

  // DFE side
  summation u_summation (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .burst_start     (burst_start),
    .burst_info      (burst_info),
    .summation_busy  (summation_busy),
    .frame_read      (frame_read),
    .frame_read_frame(frame_read_frame),
    .frame_read_word (frame_read_word),
    .frame_read_data (frame_read_data),
    .symbol_read     (symbol_read),
    .symbol_read_row (symbol_read_row),
    .symbol_read_data(symbol_read_data),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_dest       (beat_dest)
  );

  egress u_egress (
    .clk          (clk),
    .rst_n        (port_rst_n),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_dest    (beat_dest),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tdest (m_axis_tdest),
    .m_axis_tready(m_axis_tready),
    .egress_busy  (egress_busy)
  );

  // frame banks
  ram_256x128 u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data (bank_read_data[0])
  );

  ram_256x128 u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data (bank_read_data[1])
  );

  ram_256x128 u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data (bank_read_data[2])
  );

  ram_256x128 u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data (bank_read_data[3])
  );

  // twiddle table
  ram_256x128 u_twiddle (
    .clk       (clk),
    .enable    (twiddle_memory_enable),
    .write     (twiddle_memory_write),
    .address   (twiddle_memory_address),
    .write_data(twiddle_memory_write_data),
    .read_data (twiddle_memory_read_data)
  );

  // LTE symbol buffer
  ram_256x256 u_symbol_buffer (
    .clk       (clk),
    .enable    (symbol_memory_enable),
    .write     (symbol_memory_write),
    .address   (symbol_memory_address),
    .write_data(symbol_memory_write_data),
    .read_data (symbol_memory_read_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
