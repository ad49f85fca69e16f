// Ports of the four banks, the twiddle memory and the symbol buffer
// Every request covers both banks of its frame, because each access moves a pair of
// words that the bank rule puts in different banks. Requesters drive the memory pins
// through this multiplexer from their own registers, so read data comes back
// registered two cycles after the request. One register takes the read data of either
// frame, first word low, for the engine and the summation, which never read together.
module bank_mux (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // engine
  input  logic                 engine_read,
  input  logic                 engine_read_frame,
  input  logic [7:0]           engine_read_row0,
  input  logic [7:0]           engine_read_row1,
  input  logic                 engine_read_swap,
  input  logic                 engine_write,
  input  logic                 engine_write_frame,
  input  logic [7:0]           engine_write_row,
  input  logic [255:0]         engine_write_data,
  input  logic                 engine_twiddle_read,
  input  logic [7:0]           engine_twiddle_address,
  input  logic                 engine_symbol_write,
  input  logic [7:0]           engine_symbol_row,
  input  logic [255:0]         engine_symbol_data,
  output logic [255:0]         read_data,
  output logic [127:0]         twiddle_data,
  output logic [63:0]          twiddle_previous,

  // ingress
  input  logic                 load_valid,
  input  logic [8:0]           load_word,
  input  logic [255:0]         load_data,
  input  logic                 load_frame_out,

  // summation
  input  logic                 frame_read,
  input  logic                 frame_read_frame,
  input  logic [8:0]           frame_read_word,
  output logic [255:0]         frame_read_data,
  input  logic                 symbol_read,
  input  logic [7:0]           symbol_read_row,
  output logic [255:0]         symbol_read_data,

  // twiddle table writes
  input  logic                 twiddle_write,
  input  logic [7:0]           twiddle_write_address,
  input  logic [127:0]         twiddle_write_data,

  // memories
  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [3:0][7:0]      bank_address,
  output logic [3:0][127:0]    bank_write_data,
  input  logic [3:0][127:0]    bank_read_data,
  output logic                 twiddle_memory_enable,
  output logic                 twiddle_memory_write,
  output logic [7:0]           twiddle_memory_address,
  output logic [127:0]         twiddle_memory_write_data,
  input  logic [127:0]         twiddle_memory_read_data,
  output logic                 symbol_memory_enable,
  output logic                 symbol_memory_write,
  output logic [7:0]           symbol_memory_address,
  output logic [255:0]         symbol_memory_write_data,
  input  logic [255:0]         symbol_memory_read_data
);

  logic [3:0]   engine_reads;
  logic [3:0]   engine_writes;
  logic [3:0]   loads;
  logic [3:0]   summation_reads;
  logic         load_swap;
  logic [255:0] load_banks;
  logic         read_pending;
  logic         read_frame;
  logic         read_swap;
  logic         symbol_pending;
  logic         twiddle_pending;
  logic         read_clk;
  logic         symbol_clk;
  logic         twiddle_clk;
  logic [255:0] frame_banks;

  // requests by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      engine_reads[bank] = engine_read && engine_read_frame == bank[1];
      engine_writes[bank] = engine_write && engine_write_frame == bank[1];
      loads[bank] = load_valid && load_frame_out == bank[1];
      summation_reads[bank] = frame_read && frame_read_frame == bank[1];
    end
  end

  // load words 2k and 2k + 1 in bank order
  assign load_swap = load_word[7] ^ load_word[8];
  assign load_banks = load_swap ? {load_data[127:0], load_data[255:128]} : load_data;

  // bank pins
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = engine_reads[bank] | engine_writes[bank] | loads[bank] | summation_reads[bank];
      bank_write[bank] = engine_writes[bank] | loads[bank];
      if (engine_reads[bank]) begin
        bank_address[bank] = bank[0] ? engine_read_row1 : engine_read_row0;
      end else if (engine_writes[bank]) begin
        bank_address[bank] = engine_write_row;
      end else if (loads[bank]) begin
        bank_address[bank] = load_word[8:1];
      end else begin
        bank_address[bank] = frame_read_word[8:1];
      end
      if (engine_writes[bank]) begin
        bank_write_data[bank] = engine_write_data[128 * bank[0] +: 128];
      end else begin
        bank_write_data[bank] = load_banks[128 * bank[0] +: 128];
      end
    end
  end

  // symbol buffer pins
  assign symbol_memory_enable = engine_symbol_write | symbol_read;
  assign symbol_memory_write = engine_symbol_write;
  assign symbol_memory_address = engine_symbol_write ? engine_symbol_row : symbol_read_row;
  assign symbol_memory_write_data = engine_symbol_data;

  // twiddle pins: a table write wins
  assign twiddle_memory_enable = twiddle_write | engine_twiddle_read;
  assign twiddle_memory_write = twiddle_write;
  assign twiddle_memory_address = twiddle_write ? twiddle_write_address : engine_twiddle_address;
  assign twiddle_memory_write_data = twiddle_write_data;

  // reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      symbol_pending <= 1'b0;
      twiddle_pending <= 1'b0;
    end else begin
      read_pending <= engine_read | frame_read;
      symbol_pending <= symbol_read;
      twiddle_pending <= engine_twiddle_read && !twiddle_write;
    end
  end

  always_ff @(posedge clk) begin
    read_frame <= engine_read ? engine_read_frame : frame_read_frame;
    read_swap <= engine_read ? engine_read_swap : frame_read_word[7] ^ frame_read_word[8];
  end

  // Read data registers, clocked only after a read. Of the twiddle word before, only
  // exponents 4m and 4m + 2 are ever used.
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  clock_gate u_symbol_gate (
    .clk        (clk),
    .enable     (symbol_pending),
    .test_enable(scan_en),
    .gated_clk  (symbol_clk)
  );

  clock_gate u_twiddle_gate (
    .clk        (clk),
    .enable     (twiddle_pending),
    .test_enable(scan_en),
    .gated_clk  (twiddle_clk)
  );

  assign frame_banks = read_frame ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

  always_ff @(posedge read_clk) begin
    read_data <= read_swap ? {frame_banks[127:0], frame_banks[255:128]} : frame_banks;
  end

  assign frame_read_data = read_data;

  always_ff @(posedge symbol_clk) begin
    symbol_read_data <= symbol_memory_read_data;
  end

  always_ff @(posedge twiddle_clk) begin
    twiddle_data <= twiddle_memory_read_data;
    twiddle_previous <= {twiddle_data[95:64], twiddle_data[31:0]};
  end

  // One requester per bank and per memory in any cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    a_one_requester: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({engine_reads[bank], engine_writes[bank], loads[bank], summation_reads[bank]}));
  end

  // Loads and summation reads name the even word of a pair
  a_even_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load_valid |-> !load_word[0]);
  a_even_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) frame_read |-> !frame_read_word[0]);

  a_one_reader: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(engine_read && frame_read));
  a_symbol_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(engine_symbol_write && symbol_read));
  a_twiddle_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(twiddle_write && engine_twiddle_read));

endmodule
