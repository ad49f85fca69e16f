// Deframer stream driver: packets from a list, elements from a seeded generator
module deframer_driver #(
  parameter int DEPTH = 2048
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  // Packet entry: 308 marker, 307:304 element mode, 303:272 seed,
  // 271:256 element beats, 255:0 descriptor beat
  localparam int ENTRY_BITS = 320;
  localparam int MARKER = 308;

  // Element modes
  localparam logic [3:0] RANDOM = 4'd0;
  localparam logic [3:0] EXTREME = 4'd1;
  localparam logic [3:0] CONSTANT = 4'd2;
  localparam logic [3:0] ZERO = 4'd3;

  logic [ENTRY_BITS-1:0] packets [DEPTH];
  longint packet_cycle [DEPTH];
  int count = 0;
  int stop_at = 0;
  int gap_percent = 0;
  int errors = 0;
  bit checking = 0;

  // Position of the beat on offer or next to offer
  int packet_index = 0;
  int beat_index = 0;
  logic [31:0] element_state = '0;
  logic [31:0] offered_state = '0;
  logic [31:0] random_state = 32'h6b8b4567;
  longint accepted_beats = 0;
  int reset_cycles = 0;

  // Lists are appended only after the first reset, well after these run
  initial begin
    tdata = '0;
    tvalid = 0;
    tlast = 0;
    for (int i = 0; i < DEPTH; i++) begin
      packets[i] = '0;
      packet_cycle[i] = 0;
    end
  end

  // Append a case file of packets and return its first entry
  task automatic append(input string path, output int first);
    first = count;
    if (count >= DEPTH) begin
      error($sformatf("packet list overflow at %s", path));
      return;
    end
    $readmemh(path, packets, count);
    while (count < DEPTH && packets[count][MARKER] === 1'b1) begin
      count++;
    end
    if (count == first) begin
      error($sformatf("no packets in %s", path));
    end
  endtask

  // Append a packet of one beat, its descriptor with tlast
  function automatic void append_descriptor(input logic [255:0] descriptor);
    if (count >= DEPTH) begin
      error("packet list overflow at a one-beat packet");
      return;
    end
    packets[count] = '0;
    packets[count][MARKER] = 1'b1;
    packets[count][255:0] = descriptor;
    count++;
  endfunction

  // Empty the list to reuse it, once every packet has been sent. The markers go too,
  // since append counts a file's entries by them.
  function automatic void restart();
    if (packet_index != count || beat_index != 0) begin
      error($sformatf("list restarted at packet %0d of %0d", packet_index, count));
      return;
    end
    for (int i = 0; i < count; i++) begin
      packets[i] = '0;
    end
    count = 0;
    packet_index = 0;
    stop_at = 0;
  endfunction

  function automatic void seed(input int value);
    random_state = 32'(value) ^ 32'h85ebca6b;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic void error(input string message);
    errors++;
    $display("BENCH FAIL deframer: %s", message);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // One element from the generator state, which it advances
  function automatic logic [31:0] element(input logic [3:0] mode, input logic [31:0] seed_value,
                                          inout logic [31:0] state);
    case (mode)
      RANDOM: begin
        state = xorshift(state);
        return state;
      end
      EXTREME: begin
        state = xorshift(state);
        return {state[1] ? 16'h7fff : 16'h8000, state[0] ? 16'h7fff : 16'h8000};
      end
      CONSTANT: return seed_value;
      default: return '0;
    endcase
  endfunction

  function automatic bit packet_ready();
    return packet_index < count && packet_index < stop_at;
  endfunction

  // Beat at the current position; the state after it goes to offered_state
  function automatic void beat_at(output logic [255:0] data, output logic last);
    logic [ENTRY_BITS-1:0] entry;
    logic [31:0] state;
    int element_beats;

    entry = packets[packet_index];
    element_beats = int'(entry[271:256]);
    if (beat_index == 0) begin
      data = entry[255:0];
      state = entry[303:272];
    end else begin
      state = element_state;
      for (int k = 0; k < 8; k++) begin
        data[32*k +: 32] = element(entry[307:304], entry[303:272], state);
      end
    end
    last = beat_index == element_beats;
    offered_state = state;
  endfunction

  always @(posedge clk) begin
    logic         pending;
    logic [255:0] data;
    logic         last;

    pending = tvalid;

    if (!rst_n) begin
      reset_cycles++;
      if (checking && reset_cycles > 3 && tready !== 1'b0) begin
        error("s_axis_tready is not low during the core reset");
      end
    end else begin
      reset_cycles = 0;
      if (checking && $isunknown(tready)) begin
        error("s_axis_tready is unknown");
      end
    end

    // Beat taken
    if (tvalid && tready === 1'b1) begin
      if (beat_index == 0) begin
        packet_cycle[packet_index] = cycle;
      end
      accepted_beats++;
      element_state = offered_state;
      if (tlast) begin
        packet_index++;
        beat_index = 0;
      end else begin
        beat_index++;
      end
      pending = 0;
    end

    // Next beat, with an optional gap before it
    if (!pending) begin
      random_state = xorshift(random_state);
      if (packet_ready() && (random_state % 100) >= 32'(gap_percent)) begin
        beat_at(data, last);
        tvalid <= 1;
        tdata <= data;
        tlast <= last;
      end else begin
        tvalid <= 0;
        tdata <= '0;
        tlast <= 0;
      end
    end
  end

endmodule
