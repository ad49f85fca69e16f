// DFE stream receiver: backpressure, protocol checks and burst comparison
module dfe_monitor #(
  parameter int DEPTH = 65536,
  parameter int BURSTS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic [255:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  input  logic [2:0]   tdest,
  output logic         tready
);

  // Expected entry: 260 marker, 259:257 stream, 256 last, 255:0 samples
  localparam int ENTRY_BITS = 264;
  localparam int MARKER = 260;
  localparam int REPORT_LIMIT = 8;

  // Compare modes
  localparam int EXACT = 0;
  localparam int FRAMING = 1;
  localparam int TOLERANT = 2;

  logic [ENTRY_BITS-1:0] expected [DEPTH];
  int count = 0;
  int pointer = 0;
  int open_beats = 0;
  int bursts_done = 0;
  int dropped_bursts = 0;
  int errors = 0;
  int mode = EXACT;
  int ready_percent = 100;
  int stall_longest = 0;
  int stall_left = 0;
  bit stalling = 0;
  int reset_cycles = 0;
  bit checking = 0;
  logic [31:0] random_state = 32'h2545f491;

  longint burst_end_cycle [BURSTS];
  bit burst_differs [BURSTS];
  int burst_entry [BURSTS];

  logic         stalled = 0;
  logic [255:0] stalled_data = '0;
  logic         stalled_last = 0;
  logic [2:0]   stalled_dest = '0;
  logic         ready_draw = 0;

  assign tready = ready_draw && rst_n;

  // Lists are appended only after the first reset, well after this runs
  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = '0;
    end
    for (int j = 0; j < BURSTS; j++) begin
      burst_end_cycle[j] = 0;
      burst_differs[j] = 0;
      burst_entry[j] = 0;
    end
  end

  // Append a case file of expected beats and return its first entry
  task automatic append(input string path, output int first);
    first = count;
    if (count >= DEPTH) begin
      error($sformatf("expected beats overflow at %s", path));
      return;
    end
    $readmemh(path, expected, count);
    while (count < DEPTH && expected[count][MARKER] === 1'b1) begin
      count++;
    end
    if (count == first) begin
      error($sformatf("no expected beats in %s", path));
    end
  endtask

  // Bursts among the entries from first on
  function automatic int bursts_from(input int first);
    int bursts;
    bursts = 0;
    for (int i = first; i < count; i++) begin
      bursts += int'(expected[i][256]);
    end
    return bursts;
  endfunction

  // Next burst to receive starts at this entry
  function automatic void expect_from(input int entry);
    pointer = entry;
    open_beats = 0;
  endfunction

  function automatic void seed(input int value);
    random_state = 32'(value) ^ 32'h9e3779b9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL dfe: %s", message);
    end
  endfunction

  function automatic string sample_text(input logic [31:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[15:0]), $signed(sample[31:16]));
  endfunction

  // First differing sample of a beat
  function automatic string difference(input logic [255:0] got, input logic [255:0] want);
    for (int k = 0; k < 8; k++) begin
      if (got[32*k +: 32] !== want[32*k +: 32]) begin
        return $sformatf("sample %0d is %s, expected %s", k, sample_text(got[32*k +: 32]),
                         sample_text(want[32*k +: 32]));
      end
    end
    return "no difference";
  endfunction

  // Beat taken
  task automatic take_beat();
    logic [ENTRY_BITS-1:0] entry;
    int burst;

    burst = bursts_done;
    if (open_beats == 0 && burst < BURSTS) begin
      burst_entry[burst] = pointer;
      burst_differs[burst] = 0;
    end

    if (pointer >= DEPTH || expected[pointer][MARKER] !== 1'b1) begin
      error($sformatf("beat %0d of burst %0d (stream %0d) was not expected", open_beats, burst, tdest));
    end else begin
      entry = expected[pointer];
      if (tdest !== entry[259:257]) begin
        error($sformatf("burst %0d has stream %0d, expected %0d", burst, tdest, entry[259:257]));
      end
      if (tlast !== entry[256]) begin
        error($sformatf("burst %0d beat %0d has last %b, expected %b", burst, open_beats, tlast,
                        entry[256]));
      end
      if (mode != FRAMING && tdata !== entry[255:0]) begin
        if (burst < BURSTS) begin
          if (mode == TOLERANT && !burst_differs[burst]) begin
            $display("dfe: burst %0d (stream %0d) beat %0d differs, %s", burst, tdest, open_beats,
                     difference(tdata, entry[255:0]));
          end
          burst_differs[burst] = 1;
        end
        if (mode == EXACT) begin
          error($sformatf("burst %0d (stream %0d) beat %0d: %s", burst, tdest, open_beats,
                          difference(tdata, entry[255:0])));
        end
      end
      pointer++;
    end

    if (tlast) begin
      if (burst < BURSTS) begin
        burst_end_cycle[burst] = cycle;
      end
      bursts_done++;
      open_beats = 0;
    end else begin
      open_beats++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // The DFE's receiver is reset with the core and discards the open burst
      if (open_beats > 0) begin
        pointer = pointer - open_beats;
        open_beats = 0;
        dropped_bursts++;
      end
      reset_cycles++;
      if (checking && reset_cycles > 3 && tvalid !== 1'b0) begin
        error("m_axis_tvalid is not low during the core reset");
      end
      stalled <= 0;
    end else begin
      reset_cycles = 0;
      if (checking) begin
        if ($isunknown(tvalid)) begin
          error("m_axis_tvalid is unknown");
        end else if (tvalid && ($isunknown(tlast) || $isunknown(tdest) || $isunknown(tdata))) begin
          error("m_axis_tdata, tlast or tdest is unknown with tvalid");
        end
        if (stalled) begin
          if (tvalid !== 1'b1 || tdata !== stalled_data || tlast !== stalled_last
              || tdest !== stalled_dest) begin
            error("a stalled beat changed before it was taken");
          end
        end
      end

      if (tvalid === 1'b1 && tready) begin
        take_beat();
      end

      stalled <= tvalid === 1'b1 && !tready;
      stalled_data <= tdata;
      stalled_last <= tlast;
      stalled_dest <= tdest;
    end

    // Long stalls, when enabled, alternate with stretches of random readiness
    random_state = xorshift(random_state);
    if (stall_longest > 0 && stall_left == 0) begin
      stalling = !stalling;
      stall_left = 1 + int'(random_state % 32'(stall_longest));
      random_state = xorshift(random_state);
    end else if (stall_left > 0) begin
      stall_left--;
    end
    ready_draw <= !stalling && (random_state % 100) < 32'(ready_percent);
  end

endmodule
