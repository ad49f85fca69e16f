// Two-entry AXI4-Stream skid buffer
// Each side's incoming handshake signal drives one flop: s_valid only the write
// pointer and m_ready only the read pointer. We rebuild the occupancy of the two
// entries one cycle later from the pointer moves, and we capture s_data into the
// free entry under the write pointer whether or not s_valid is high, so neither
// signal reaches an enable. No transfer happens on either side while rst_n is low.
// Where m_data leaves the block, the read pointer has a copy for each SLICE_WIDTH bits,
// so that no single flop drives every output multiplexer.
module skid_buffer #(
  parameter int WIDTH = 257,
  parameter int SLICE_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data,
  output logic             holding
);

  logic             write_pointer;
  logic             write_pointer_last;
  logic             read_pointer;
  logic             read_pointer_last;
  logic [1:0]       full;
  logic [1:0]       pushed;
  logic [1:0]       popped;
  logic [1:0]       occupied;
  logic [WIDTH-1:0] entry [2];

  localparam int COPIES = (WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;
  logic [COPIES-1:0] read_select;

  // occupancy after the moves at the last edge
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pushed[i] = (write_pointer != write_pointer_last) && (write_pointer_last == i[0]);
      popped[i] = (read_pointer != read_pointer_last) && (read_pointer_last == i[0]);
      occupied[i] = (full[i] || pushed[i]) && !popped[i];
    end
  end

  assign s_ready = rst_n && enable && !occupied[write_pointer];
  assign m_valid = rst_n && occupied[read_pointer];
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      m_data[i] = entry[read_select[i / SLICE_WIDTH]][i];
    end
  end
  assign holding = |occupied;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      write_pointer_last <= 1'b0;
      read_pointer <= 1'b0;
      read_pointer_last <= 1'b0;
      full <= 2'b00;
    end else begin
      write_pointer <= write_pointer ^ (s_valid && s_ready);
      write_pointer_last <= write_pointer;
      read_pointer <= read_pointer ^ (m_valid && m_ready);
      read_pointer_last <= read_pointer;
      full <= occupied;
    end
  end

  // read pointer copies, each moving with the read pointer
  if (COPIES == 1) begin : g_one_select
    assign read_select = read_pointer;
  end else begin : g_select_copies
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= '0;
      end else begin
        read_select <= {COPIES{read_pointer ^ (m_valid && m_ready)}};
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write_pointer == i[0] && !occupied[i]) begin
        entry[i] <= s_data;
      end
    end
  end

endmodule
