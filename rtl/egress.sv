// DFE port: beats of the summation through a skid buffer
// The summation frames each burst (tdest and the last beat), and the skid buffer
// keeps m_axis_tready on a single flop. Last and dest are forced low without a valid
// beat, so the port shows no unknown control value after reset.
module egress (
  input  logic         clk,
  input  logic         rst_n,

  // from the summation
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [2:0]   beat_dest,

  // DFE stream
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,
  input  logic         m_axis_tready,

  // status
  output logic         egress_busy
);

  logic       last;
  logic [2:0] dest;

  // One read pointer copy for each 32-bit sample and one for dest and last
  skid_buffer #(
    .WIDTH      (260),
    .SLICE_WIDTH(32)
  ) u_skid (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .s_valid(beat_valid),
    .s_ready(beat_ready),
    .s_data ({beat_dest, beat_last, beat_data}),
    .m_valid(m_axis_tvalid),
    .m_ready(m_axis_tready),
    .m_data ({dest, last, m_axis_tdata}),
    .holding(egress_busy)
  );

  assign m_axis_tlast = m_axis_tvalid && last;
  assign m_axis_tdest = m_axis_tvalid ? dest : 3'd0;

endmodule
