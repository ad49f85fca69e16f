// Unit test of ingress: group tracking scenarios checked record by record, with the loads they write
`timescale 1ps / 1ps

module ingress_tb;
  import tx_ifft_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_rst_n;

  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  core_config_t config_snapshot = '0;
  logic         config_valid = 1'b0;
  logic         load_request;
  logic         load_half_size;
  logic         load_grant = 1'b0;
  logic         load_frame = 1'b0;
  logic         load_half = 1'b0;
  logic         load_valid;
  logic [8:0]   load_word;
  logic [255:0] load_data;
  logic         load_frame_out;
  logic         part_valid;
  part_info_t   part_info;
  logic         part_ready = 1'b0;
  logic         descriptor_error;
  logic         length_error;
  logic         ingress_idle;

  // the top drives both resets from one flop stage
  assign port_rst_n = rst_n;

  ingress dut (.*);

  always #500 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int records_seen = 0;
  int descriptor_errors = 0;
  int length_errors = 0;
  int expected_descriptor_errors = 0;
  int expected_length_errors = 0;
  int valid_percent = 80;
  int ready_percent = 70;
  int grant_delay_max = 12;

  // The bench stops at this cycle count, so that a hang is a failure.
  parameter int CYCLE_LIMIT = 2000000;

  always @(posedge clk) begin
    cycle++;
    if (cycle == CYCLE_LIMIT) begin
      $display("FAIL ingress: no finish within %0d cycles, %0d errors", CYCLE_LIMIT, errors);
      $fatal(1);
    end
  end

  // the message limit restarts at each begin_scenario
  int scenario_errors = 0;

  task automatic fail(input string message);
    if (errors - scenario_errors < 20) begin
      $display("%0d: %s", cycle, message);
    end
    errors++;
  endtask

  // deframer driver, which holds tvalid low while held_beats are left
  logic [256:0] beats [$];
  int held_beats = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(beats.pop_front());
    end
  end

  always @(negedge clk) begin
    if (beats.size() > held_beats && (s_axis_tvalid || $urandom_range(99) < valid_percent)) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = beats[0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {8{$urandom}};
      s_axis_tlast = $urandom;
    end
  end

  // element and phase values that the checker can rebuild
  function automatic logic [31:0] element(input int symbol, input int stream, input int part, input int beat, input int lane);
    return {4'ha, 4'(symbol), 3'(stream), 2'(part), 3'(lane), 8'(beat), 8'h5c};
  endfunction

  function automatic logic [31:0] phase_of(input int stream, input int part);
    return {8'h30 + 8'(stream), 8'(part), 8'h70 - 8'(stream), 8'h11 * 8'(part)};
  endfunction

  function automatic bit crs_zero(input int n, input int size, input int symbol, input bit mbsfn, input int ports, input int shift);
    int k;
    int l;
    int v;
    if (ports == 3) return 1'b0;
    if (size == 2048) begin
      if (n >= 1 && n <= 600) k = n + 599;
      else if (n >= 1448) k = n - 1448;
      else return 1'b0;
    end else begin
      if (n >= 1 && n <= 300) k = 2 * n + 599;
      else if (n >= 724) k = 2 * n - 1448;
      else return 1'b0;
    end
    v = shift % 6;
    if (mbsfn && !(symbol == 0 || (symbol == 1 && ports == 2))) return 1'b0;
    l = symbol % 7;
    if (ports == 0) return (l == 0 && k % 6 == v) || (l == 4 && k % 6 == (v + 3) % 6);
    if (ports == 1) return (l == 0 || l == 4) && k % 3 == v % 3;
    return (l == 0 || l == 1 || l == 4) && k % 3 == v % 3;
  endfunction

  // packets
  typedef struct {
    int stream;
    int part;
    int window_start;
    bit absent;
    int symbol;
    bit mbsfn;
    int numerology;
    int elements;
    bit last_on_descriptor;
    logic [255:0] reserved;
  } packet_t;

  function automatic packet_t make_packet(input int stream, input int part, input int symbol, input bit mbsfn, input int numerology);
    packet_t p;
    p.stream = stream;
    p.part = part;
    p.window_start = (stream == 0);
    p.absent = 1'b0;
    p.symbol = symbol;
    p.mbsfn = mbsfn;
    p.numerology = numerology;
    p.elements = (part != PART_LTE && numerology == 1) ? 128 : 256;
    p.last_on_descriptor = 1'b0;
    p.reserved = '0;
    return p;
  endfunction

  task automatic send(input packet_t p);
    logic [255:0] descriptor;
    descriptor = p.reserved;
    descriptor[2:0] = 3'(p.stream);
    descriptor[4:3] = 2'(p.part);
    descriptor[5] = 1'(p.window_start);
    descriptor[6] = p.absent;
    descriptor[10:7] = 4'(p.symbol);
    descriptor[11] = p.mbsfn;
    descriptor[12] = 1'(p.numerology);
    descriptor[63:32] = phase_of(p.stream, p.part);
    beats.push_back({p.last_on_descriptor || p.elements == 0, descriptor});
    for (int b = 0; b < p.elements && !p.last_on_descriptor; b++) begin
      logic [255:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        data[32*lane +: 32] = element(p.symbol, p.stream, p.part, b, lane);
      end
      beats.push_back({b == p.elements - 1, data});
    end
  endtask

  // expected records
  typedef struct {
    int stream;
    int part;
    bit zero;
    bit granted;
    bit group_last;
    int symbol;
  } record_t;

  record_t expected_records [$];

  task automatic expect_record(input int stream, input int part, input bit zero, input bit granted, input bit group_last, input int symbol = -1);
    record_t r;
    r.stream = stream;
    r.part = part;
    r.zero = zero;
    r.granted = granted;
    r.group_last = group_last;
    r.symbol = symbol;
    expected_records.push_back(r);
  endtask

  // a whole group as the deframer sends it, and the records it leaves
  task automatic group(input int stream, input int symbol, input bit mbsfn, input int numerology, input bit lte_absent = 0);
    packet_t p;
    bit enabled;
    enabled = config_snapshot.streams[stream].enable;
    p = make_packet(stream, PART_LTE, symbol, mbsfn, numerology);
    if (lte_absent) begin
      p.absent = 1'b1;
      p.elements = 0;
    end
    send(p);
    if (enabled) expect_record(stream, PART_LTE, lte_absent, !lte_absent, 1'b0, symbol);
    send(make_packet(stream, PART_NR1, symbol, mbsfn, numerology));
    if (enabled) expect_record(stream, PART_NR1, 1'b0, 1'b1, numerology == 0, symbol);
    if (numerology == 1) begin
      send(make_packet(stream, PART_NR2, symbol, mbsfn, numerology));
      if (enabled) expect_record(stream, PART_NR2, 1'b0, 1'b1, 1'b1, symbol);
    end
  endtask

  task automatic window(input int symbol, input bit mbsfn = 0, input int numerology = 0);
    for (int s = 0; s < STREAMS; s++) begin
      group(s, symbol, mbsfn, numerology);
    end
  endtask

  // sequencer stub: grants, load beats and records
  typedef struct {
    bit frame;
    bit half;
    bit half_size;
  } grant_t;

  grant_t grants [$];
  bit     next_frame = 1'b0;
  int     grant_wait = 0;
  int     last_load_cycle = 0;
  logic [8:0]   load_words [$];
  logic [255:0] load_beats [$];
  logic         load_frames [$];
  bit           loads_stopped = 1'b0;

  always @(negedge clk) begin
    load_grant = 1'b0;
    if (load_request) begin
      if (grant_wait == 0) begin
        grant_t g;
        g.frame = next_frame;
        g.half = $urandom;
        g.half_size = load_half_size;
        load_grant = 1'b1;
        load_frame = g.frame;
        load_half = g.half;
        grants.push_back(g);
        next_frame = !next_frame;
        grant_wait = $urandom_range(grant_delay_max);
        if (load_words.size() != 0) begin
          fail("load beats before a grant");
        end
      end else begin
        grant_wait--;
      end
    end
    part_ready = $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && load_valid) begin
      load_words.push_back(load_word);
      load_beats.push_back(load_data);
      load_frames.push_back(load_frame_out);
      last_load_cycle = cycle;
      if (loads_stopped) begin
        fail("load beat after the disable");
      end
    end
    if (rst_n && descriptor_error) descriptor_errors++;
    if (rst_n && length_error) length_errors++;
  end

  int record_visible_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && part_valid && record_visible_cycle < 0) begin
      record_visible_cycle = cycle;
    end
    if (rst_n && part_valid && part_ready) begin
      check_record(part_info, record_visible_cycle);
      record_visible_cycle = -1;
    end
  end

  task automatic check_record(input part_info_t info, input int visible);
    record_t r;
    records_seen++;
    if (expected_records.size() == 0) begin
      fail($sformatf("unexpected record: stream %0d part %0d zero %0b granted %0b last %0b", info.stream, info.part, info.zero, info.granted, info.group_last));
      return;
    end
    r = expected_records.pop_front();
    if (info.stream != r.stream || info.part != r.part || info.zero != r.zero || info.granted != r.granted || info.group_last != r.group_last) begin
      fail($sformatf("record: stream %0d part %0d zero %0b granted %0b last %0b, expected stream %0d part %0d zero %0b granted %0b last %0b",
                     info.stream, info.part, info.zero, info.granted, info.group_last, r.stream, r.part, r.zero, r.granted, r.group_last));
    end
    if (r.symbol >= 0 && info.symbol != r.symbol) begin
      fail($sformatf("record of stream %0d part %0d: symbol %0d, expected %0d", r.stream, r.part, info.symbol, r.symbol));
    end
    if (info.part != PART_LTE && !info.zero && info.phase != phase_of(info.stream, info.part)) begin
      fail($sformatf("record of stream %0d part %0d: phase %08x", r.stream, r.part, info.phase));
    end
    if (info.granted) begin
      grant_t g;
      if (grants.size() == 0) begin
        fail("granted record without a grant");
        return;
      end
      g = grants.pop_front();
      if (info.frame != g.frame || (g.half_size && info.half != g.half)) begin
        fail($sformatf("record of stream %0d part %0d: frame %0b half %0b, granted %0b %0b", r.stream, r.part, info.frame, info.half, g.frame, g.half));
      end
      if (g.half_size != (info.part != PART_LTE && info.numerology)) begin
        fail($sformatf("record of stream %0d part %0d: half size %0b at the grant", r.stream, r.part, g.half_size));
      end
      if (visible - last_load_cycle < 2) begin
        fail($sformatf("record of stream %0d part %0d only %0d cycles after its last load beat", r.stream, r.part, visible - last_load_cycle));
      end
      if (!info.zero) begin
        check_load(info, g);
      end
      load_words.delete();
      load_beats.delete();
      load_frames.delete();
    end else if (load_words.size() != 0) begin
      fail("load beats without a granted record");
    end
  endtask

  task automatic check_load(input part_info_t info, input grant_t g);
    int size;
    int beat_count;
    stream_config_t config_of;
    size = g.half_size ? 1024 : 2048;
    beat_count = size / 8;
    config_of = config_snapshot.streams[info.stream];
    if (load_words.size() != beat_count) begin
      fail($sformatf("stream %0d part %0d: %0d load beats", info.stream, info.part, load_words.size()));
      return;
    end
    for (int b = 0; b < beat_count; b++) begin
      logic [8:0] word;
      word = g.half_size ? {g.half, 7'(b), 1'b0} : {8'(b), 1'b0};
      if (load_words[b] != word || load_frames[b] != g.frame) begin
        fail($sformatf("stream %0d part %0d beat %0d: word %0d frame %0b", info.stream, info.part, b, load_words[b], load_frames[b]));
      end
      for (int lane = 0; lane < 8; lane++) begin
        logic [31:0] value;
        value = element(info.symbol, info.stream, info.part, b, lane);
        if (info.part != PART_LTE && crs_zero(8 * b + lane, size, info.symbol, info.mbsfn, config_of.ports, config_of.cell_shift)) begin
          value = 32'd0;
        end
        if (load_beats[b][32*lane +: 32] != value) begin
          fail($sformatf("stream %0d part %0d bin %0d: %08x, expected %08x", info.stream, info.part, 8 * b + lane, load_beats[b][32*lane +: 32], value));
        end
      end
    end
  endtask

  // wait until every beat is taken and every record seen, then compare the error counts
  task automatic settle(input string name, input int limit = 200000);
    int timeout;
    timeout = 0;
    while ((beats.size() > held_beats || expected_records.size() != 0) && timeout < limit) begin
      @(negedge clk);
      timeout++;
    end
    repeat (40) @(negedge clk);
    if (beats.size() > held_beats || expected_records.size() != 0) begin
      fail($sformatf("%s: %0d beats and %0d records left", name, beats.size() - held_beats, expected_records.size()));
      beats.delete();
      held_beats = 0;
      expected_records.delete();
    end
    if (descriptor_errors != expected_descriptor_errors || length_errors != expected_length_errors) begin
      fail($sformatf("%s: %0d descriptor and %0d length errors, expected %0d and %0d", name,
                     descriptor_errors, length_errors, expected_descriptor_errors, expected_length_errors));
      descriptor_errors = expected_descriptor_errors;
      length_errors = expected_length_errors;
    end
    $display("%0d: %s done, %0d records so far", cycle, name, records_seen);
  endtask

  task automatic set_stream(input int stream, input bit enable, input int shift, input int ports);
    config_snapshot.streams[stream].enable = enable;
    config_snapshot.streams[stream].cell_shift = 3'(shift);
    config_snapshot.streams[stream].ports = 2'(ports);
  endtask

  // stop the deframer once the first beats of this packet, its descriptor included, are sent
  task automatic send_and_stop(input packet_t p, input int sent);
    int queued;
    queued = beats.size();
    send(p);
    held_beats = beats.size() - queued - sent;
  endtask

  // packets of a window from (stream, part) on, which leave no record
  task automatic send_rest(input int stream, input int part, input int symbol, input int numerology);
    for (int s = stream; s < STREAMS; s++) begin
      for (int q = (s == stream) ? part : 0; q <= numerology + 1; q++) begin
        send(make_packet(s, q, symbol, 0, numerology));
      end
    end
  endtask

  task automatic wait_beats(input string name, input int left);
    int timeout;
    timeout = 0;
    while (beats.size() > left && timeout < 3000) begin
      @(negedge clk);
      timeout++;
    end
    if (beats.size() > left) begin
      fail($sformatf("%s: deframer stalled with %0d beats left", name, beats.size()));
    end
  endtask

  // The ingress sees the disable at the next edge, so a load beat taken up to the edge
  // before is still allowed through the registered load port.
  task automatic disable_engine();
    config_snapshot.engine_enable = 1'b0;
    @(negedge clk);
    loads_stopped = 1'b1;
  endtask

  task automatic enable_engine();
    loads_stopped = 1'b0;
    config_snapshot.engine_enable = 1'b1;
  endtask

  task automatic check_stopped(input string name);
    settle(name, 3000);
    if (!ingress_idle) begin
      fail($sformatf("%s: not idle after the disable", name));
    end
  endtask

  // the rest of the packet, dropped while disabled
  task automatic release_input(input string name);
    held_beats = 0;
    settle($sformatf("%s, rest of the packet", name), 3000);
    if (!ingress_idle || load_words.size() != 0) begin
      fail($sformatf("%s: idle %0b and %0d load beats after the rest of the packet", name, ingress_idle, load_words.size()));
    end
  endtask

  string failed_scenarios [$];

  task automatic begin_scenario();
    scenario_errors = errors;
  endtask

  // A failed scenario can leave the ingress in any state, so it is reset to keep the
  // next scenario's result its own.
  task automatic end_scenario(input string name);
    if (errors == scenario_errors) begin
      return;
    end
    failed_scenarios.push_back(name);
    $display("%0d: %s failed with %0d errors, ingress reset", cycle, name, errors - scenario_errors);
    rst_n = 1'b0;
    held_beats = 0;
    loads_stopped = 1'b0;
    config_snapshot.engine_enable = 1'b1;
    repeat (4) @(negedge clk);
    beats.delete();
    expected_records.delete();
    grants.delete();
    load_words.delete();
    load_beats.delete();
    load_frames.delete();
    record_visible_cycle = -1;
    descriptor_errors = expected_descriptor_errors;
    length_errors = expected_length_errors;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    beats.push_back({1'b1, 256'h0});
    settle($sformatf("%s, reset", name), 3000);
  endtask

  // the rest of the interrupted window from (stream, part) on, then a whole window one
  // symbol on, recorded part by part
  task automatic finish_window(input string name, input int stream, input int part, input int symbol,
                               input int numerology);
    send_rest(stream, part, symbol, numerology);
    window(symbol + 1, 0, numerology);
    settle($sformatf("%s, enabled again", name), 20000);
    end_scenario(name);
  endtask

  task automatic resume_after_stop(input string name, input int stream, input int part, input int symbol,
                                   input int numerology);
    check_stopped(name);
    release_input(name);
    enable_engine();
    finish_window(name, stream, part, symbol, numerology);
  endtask

  packet_t p;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      set_stream(s, 1'b1, s, s % 4);
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // no beat is taken before the first snapshot
    beats.push_back({1'b0, 256'h1});
    beats.push_back({1'b1, 256'h2});
    repeat (20) @(negedge clk);
    if (s_axis_tready || beats.size() != 2) begin
      fail("beat taken before the first snapshot");
    end
    config_valid = 1'b1;
    config_snapshot.engine_enable = 1'b1;

    // beats up to the first tlast are dropped, then packets until (0, LTE) have no effect
    send(make_packet(5, PART_NR1, 3, 0, 0));
    p = make_packet(0, PART_NR1, 3, 0, 0);
    send(p);
    settle("start");

    window(0);
    settle("normal window");

    // lost LTE packet of stream 3
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 3) begin
        expect_record(3, PART_LTE, 1'b1, 1'b0, 1'b0, 1);
        send(make_packet(3, PART_NR1, 1, 0, 0));
        expect_record(3, PART_NR1, 1'b0, 1'b1, 1'b1, 1);
      end else begin
        group(s, 1, 0, 0);
      end
    end
    expected_descriptor_errors++;
    settle("lost LTE packet");

    // groups 3 and 4 lost
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 3 || s == 4) begin
        expect_record(s, PART_LTE, 1'b1, 1'b0, 1'b1, 2);
      end else begin
        group(s, 2, 0, 0);
      end
    end
    expected_descriptor_errors++;
    settle("two lost groups");

    // malformed NR descriptor of stream 2, and a reserved part code between groups
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 2) begin
        send(make_packet(2, PART_LTE, 4, 0, 0));
        expect_record(2, PART_LTE, 1'b0, 1'b1, 1'b0, 4);
        p = make_packet(2, PART_NR1, 4, 0, 0);
        p.reserved[200] = 1'b1;
        send(p);
        expect_record(2, PART_NR1, 1'b1, 1'b0, 1'b1, 4);
      end else if (s == 5) begin
        p = make_packet(5, 3, 4, 0, 0);
        p.elements = 3;
        send(p);
        group(s, 4, 0, 0);
      end else begin
        group(s, 4, 0, 0);
      end
    end
    expected_descriptor_errors += 3;
    settle("malformed descriptors");

    // cut, overlong and empty packets
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 1) begin
        p = make_packet(1, PART_LTE, 5, 0, 0);
        p.elements = 100;
        send(p);
        expect_record(1, PART_LTE, 1'b1, 1'b1, 1'b0, 5);
        send(make_packet(1, PART_NR1, 5, 0, 0));
        expect_record(1, PART_NR1, 1'b0, 1'b1, 1'b1, 5);
      end else if (s == 4) begin
        send(make_packet(4, PART_LTE, 5, 0, 0));
        expect_record(4, PART_LTE, 1'b0, 1'b1, 1'b0, 5);
        p = make_packet(4, PART_NR1, 5, 0, 0);
        p.last_on_descriptor = 1'b1;
        send(p);
        expect_record(4, PART_NR1, 1'b1, 1'b0, 1'b1, 5);
      end else if (s == 5) begin
        p = make_packet(5, PART_LTE, 5, 0, 0);
        p.absent = 1'b1;
        p.elements = 3;
        send(p);
        expect_record(5, PART_LTE, 1'b1, 1'b0, 1'b0, 5);
        send(make_packet(5, PART_NR1, 5, 0, 0));
        expect_record(5, PART_NR1, 1'b0, 1'b1, 1'b1, 5);
      end else if (s == 6) begin
        send(make_packet(6, PART_LTE, 5, 0, 0));
        expect_record(6, PART_LTE, 1'b0, 1'b1, 1'b0, 5);
        p = make_packet(6, PART_NR1, 5, 0, 0);
        p.elements = 260;
        send(p);
        expect_record(6, PART_NR1, 1'b1, 1'b1, 1'b1, 5);
      end else begin
        group(s, 5, 0, 0);
      end
    end
    expected_length_errors += 4;
    settle("cut and overlong packets");

    // disabled stream 2, whose LTE packet is also lost: no record, no error
    set_stream(2, 1'b0, 0, 0);
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 2) begin
        send(make_packet(2, PART_NR1, 6, 0, 0));
      end else begin
        group(s, 6, 0, 0);
      end
    end
    settle("disabled stream");
    window(7);
    settle("disabled stream, whole window");
    set_stream(2, 1'b1, 2, 1);

    // new window after stream 4's LTE part
    for (int s = 0; s < 4; s++) begin
      group(s, 8, 0, 0);
    end
    send(make_packet(4, PART_LTE, 8, 0, 0));
    expect_record(4, PART_LTE, 1'b0, 1'b1, 1'b0, 8);
    expect_record(4, PART_NR1, 1'b1, 1'b0, 1'b1, 8);
    for (int s = 5; s < STREAMS; s++) begin
      expect_record(s, PART_LTE, 1'b1, 1'b0, 1'b1, 8);
    end
    expected_descriptor_errors++;
    window(9);
    settle("new window in mid-window");

    // new window whose own LTE packet of stream 0 is lost too
    for (int s = 0; s < 6; s++) begin
      group(s, 10, 0, 0);
    end
    for (int s = 6; s < STREAMS; s++) begin
      expect_record(s, PART_LTE, 1'b1, 1'b0, 1'b1, 10);
    end
    expect_record(0, PART_LTE, 1'b1, 1'b0, 1'b0, 11);
    send(make_packet(0, PART_NR1, 11, 0, 0));
    expect_record(0, PART_NR1, 1'b0, 1'b1, 1'b1, 11);
    for (int s = 1; s < STREAMS; s++) begin
      group(s, 11, 0, 0);
    end
    expected_descriptor_errors++;
    settle("new window named at its NR part");

    // earlier packet without window start: a repeated LTE packet
    for (int s = 0; s < STREAMS; s++) begin
      group(s, 12, 0, 0);
      if (s == 3) begin
        send(make_packet(3, PART_LTE, 12, 0, 0));
      end
    end
    expected_descriptor_errors++;
    settle("repeated packet");

    // 30 kHz in an MBSFN control window, with a mismatched second NR part on stream 5
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 5) begin
        send(make_packet(5, PART_LTE, 0, 1, 1));
        expect_record(5, PART_LTE, 1'b0, 1'b1, 1'b0, 0);
        send(make_packet(5, PART_NR1, 0, 1, 1));
        expect_record(5, PART_NR1, 1'b0, 1'b1, 1'b0, 0);
        send(make_packet(5, PART_NR2, 13, 1, 1));
        expect_record(5, PART_NR2, 1'b1, 1'b0, 1'b1, 0);
      end else begin
        group(s, 0, 1, 1);
      end
    end
    expected_descriptor_errors++;
    settle("30 kHz MBSFN window");

    // MBSFN data window: LTE silent, 30 kHz NR; a second NR part named in a 15 kHz group
    for (int s = 0; s < STREAMS; s++) begin
      if (s == 6) begin
        group(s, 1, 1, 0, 1);
      end else if (s == 7) begin
        send(make_packet(7, PART_LTE, 1, 1, 0));
        expect_record(7, PART_LTE, 1'b0, 1'b1, 1'b0, 1);
        send(make_packet(7, PART_NR2, 1, 1, 1));
        expect_record(7, PART_NR1, 1'b1, 1'b0, 1'b1, 1);
      end else begin
        group(s, 1, 1, 1, 1);
      end
    end
    expected_descriptor_errors++;
    settle("MBSFN window with absent LTE parts");

    // engine disabled and enabled again while a malformed packet between groups is dropped
    for (int s = 0; s < 3; s++) begin
      group(s, 2, 0, 0);
    end
    p = make_packet(3, PART_LTE, 2, 0, 0);
    p.window_start = 1;
    p.elements = 200;
    send(p);
    expected_descriptor_errors++;
    for (int s = 3; s < STREAMS; s++) begin
      send(make_packet(s, PART_LTE, 2, 0, 0));
      send(make_packet(s, PART_NR1, 2, 0, 0));
    end
    while (beats.size() > 10 * 257 + 100) begin
      @(negedge clk);
    end
    config_snapshot.engine_enable = 1'b0;
    repeat (6) @(negedge clk);
    config_snapshot.engine_enable = 1'b1;
    window(3);
    settle("disable while a packet outside a group is dropped");

    // engine disabled while the deframer waits inside group 3
    for (int s = 0; s < 3; s++) begin
      group(s, 4, 0, 0);
    end
    send(make_packet(3, PART_LTE, 4, 0, 0));
    expect_record(3, PART_LTE, 1'b0, 1'b1, 1'b0, 4);
    settle("up to a stop inside group 3");
    config_snapshot.engine_enable = 1'b0;
    expect_record(3, PART_NR1, 1'b1, 1'b0, 1'b1, 4);
    settle("disable inside a group");
    if (!ingress_idle) begin
      fail("not idle after the disable");
    end
    send(make_packet(3, PART_NR1, 4, 0, 0));
    for (int s = 4; s < STREAMS; s++) begin
      send(make_packet(s, PART_LTE, 4, 0, 0));
    end
    settle("beats dropped while disabled");
    if (!ingress_idle) begin
      fail("not idle while disabled");
    end

    // enabled again: drop to the next tlast, then wait for (0, LTE)
    config_snapshot.engine_enable = 1'b1;
    repeat (4) @(negedge clk);
    if (ingress_idle) begin
      fail("idle while enabled");
    end
    beats.push_back({1'b0, 256'h0});
    beats.push_back({1'b1, 256'h0});
    send(make_packet(6, PART_NR1, 4, 0, 0));
    window(3, 0, 1);
    settle("enabled again");

    // disable while stream 1's first NR part is loaded, 40 beats in with the deframer stopped
    begin_scenario();
    group(0, 5, 0, 1);
    send(make_packet(1, PART_LTE, 5, 0, 1));
    expect_record(1, PART_LTE, 1'b0, 1'b1, 1'b0, 5);
    send_and_stop(make_packet(1, PART_NR1, 5, 0, 1), 41);
    settle("load cut, up to the stop", 20000);
    if (load_words.size() != 40) begin
      fail($sformatf("load cut: %0d load beats before the disable", load_words.size()));
    end
    disable_engine();
    expect_record(1, PART_NR1, 1'b1, 1'b1, 1'b0, 5);
    expect_record(1, PART_NR2, 1'b1, 1'b0, 1'b1, 5);
    resume_after_stop("load cut", 1, PART_NR2, 5, 1);

    // disable 100 beats into stream 4's LTE load while the deframer goes on sending
    begin_scenario();
    for (int s = 0; s < 4; s++) begin
      group(s, 7, 0, 0);
    end
    send(make_packet(4, PART_LTE, 7, 0, 0));
    send_rest(4, PART_NR1, 7, 0);
    wait_beats("load cut, deframer running", 7 * 257 + 157);
    disable_engine();
    expect_record(4, PART_LTE, 1'b1, 1'b1, 1'b0, 7);
    expect_record(4, PART_NR1, 1'b1, 1'b0, 1'b1, 7);
    settle("load cut, deframer running", 20000);
    if (!ingress_idle) begin
      fail("load cut, deframer running: not idle after the disable");
    end
    enable_engine();
    finish_window("load cut, deframer running", 0, PART_LTE, 8, 0);

    // disable inside a mismatched part of an open 30 kHz group
    begin_scenario();
    for (int s = 0; s < 2; s++) begin
      group(s, 8, 0, 1);
    end
    send(make_packet(2, PART_LTE, 8, 0, 1));
    expect_record(2, PART_LTE, 1'b0, 1'b1, 1'b0, 8);
    send_and_stop(make_packet(2, PART_NR1, 9, 0, 1), 41);
    expect_record(2, PART_NR1, 1'b1, 1'b0, 1'b0, 8);
    expected_descriptor_errors++;
    settle("mismatched part, up to the stop", 20000);
    disable_engine();
    expect_record(2, PART_NR2, 1'b1, 1'b0, 1'b1, 8);
    resume_after_stop("mismatched part", 2, PART_NR2, 8, 1);

    // disable inside a disabled stream's part, enabled again before the deframer goes on
    begin_scenario();
    set_stream(3, 1'b0, 0, 0);
    for (int s = 0; s < 3; s++) begin
      group(s, 10, 0, 0);
    end
    send_and_stop(make_packet(3, PART_LTE, 10, 0, 0), 60);
    settle("disabled stream's part, up to the stop", 20000);
    disable_engine();
    check_stopped("disabled stream's part");
    set_stream(3, 1'b1, 3, 3);
    enable_engine();
    repeat (4) @(negedge clk);

    // rest of the LTE packet, dropped up to its tlast
    held_beats = 0;
    finish_window("disabled stream's part", 3, PART_NR1, 10, 0);

    // disable inside an absent LTE part sent with elements: no length error
    begin_scenario();
    for (int s = 0; s < 6; s++) begin
      group(s, 12, 0, 0);
    end
    p = make_packet(6, PART_LTE, 12, 0, 0);
    p.absent = 1'b1;
    p.elements = 100;
    send_and_stop(p, 30);
    expect_record(6, PART_LTE, 1'b1, 1'b0, 1'b0, 12);
    settle("absent part, up to the stop", 20000);
    disable_engine();
    expect_record(6, PART_NR1, 1'b1, 1'b0, 1'b1, 12);
    resume_after_stop("absent part", 6, PART_NR1, 12, 0);

    // disable 20 beats into the surplus of an overlong LTE packet
    begin_scenario();
    group(0, 0, 0, 0);
    p = make_packet(1, PART_LTE, 0, 0, 0);
    p.elements = 300;
    send_and_stop(p, 1 + 256 + 20);
    expect_record(1, PART_LTE, 1'b1, 1'b1, 1'b0, 0);
    expected_length_errors++;
    settle("overrun surplus, up to the stop", 20000);
    disable_engine();
    expect_record(1, PART_NR1, 1'b1, 1'b0, 1'b1, 0);
    resume_after_stop("overrun surplus", 1, PART_NR1, 0, 0);

    // disable inside a malformed NR packet of an open group
    begin_scenario();
    for (int s = 0; s < 4; s++) begin
      group(s, 2, 0, 0);
    end
    send(make_packet(4, PART_LTE, 2, 0, 0));
    expect_record(4, PART_LTE, 1'b0, 1'b1, 1'b0, 2);
    p = make_packet(4, PART_NR1, 2, 0, 0);
    p.reserved[100] = 1'b1;
    send_and_stop(p, 50);
    expected_descriptor_errors++;
    settle("malformed packet, up to the stop", 20000);
    disable_engine();
    expect_record(4, PART_NR1, 1'b1, 1'b0, 1'b1, 2);
    resume_after_stop("malformed packet", 5, PART_LTE, 2, 0);

    // disable inside a repeated NR packet of an open 30 kHz group
    begin_scenario();
    for (int s = 0; s < 5; s++) begin
      group(s, 4, 0, 1);
    end
    send(make_packet(5, PART_LTE, 4, 0, 1));
    expect_record(5, PART_LTE, 1'b0, 1'b1, 1'b0, 4);
    send(make_packet(5, PART_NR1, 4, 0, 1));
    expect_record(5, PART_NR1, 1'b0, 1'b1, 1'b0, 4);
    send_and_stop(make_packet(5, PART_NR1, 4, 0, 1), 50);
    expected_descriptor_errors++;
    settle("repeated packet in a group, up to the stop", 20000);
    disable_engine();
    expect_record(5, PART_NR2, 1'b1, 1'b0, 1'b1, 4);
    resume_after_stop("repeated packet in a group", 5, PART_NR2, 4, 1);

    // disable while a packet is skipped before the window start: idle at once, no record
    begin_scenario();
    disable_engine();
    check_stopped("before the window start, first disable");
    enable_engine();
    repeat (4) @(negedge clk);
    send(make_packet(6, PART_NR1, 6, 0, 0));
    send_and_stop(make_packet(7, PART_LTE, 6, 0, 0), 60);
    settle("before the window start, up to the stop", 20000);
    disable_engine();
    resume_after_stop("before the window start", 7, PART_NR1, 6, 0);

    // disable in the surplus of a group's last part: the group is complete, so no record
    begin_scenario();
    for (int s = 0; s < 2; s++) begin
      group(s, 8, 0, 0);
    end
    send(make_packet(2, PART_LTE, 8, 0, 0));
    expect_record(2, PART_LTE, 1'b0, 1'b1, 1'b0, 8);
    p = make_packet(2, PART_NR1, 8, 0, 0);
    p.elements = 300;
    send_and_stop(p, 1 + 256 + 20);
    expect_record(2, PART_NR1, 1'b1, 1'b1, 1'b1, 8);
    expected_length_errors++;
    settle("surplus of a last part, up to the stop", 20000);
    disable_engine();
    resume_after_stop("surplus of a last part", 3, PART_LTE, 8, 0);

    foreach (failed_scenarios[i]) begin
      $display("failed: %s", failed_scenarios[i]);
    end

    if (errors != 0) begin
      $display("FAIL ingress: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS ingress: %0d records, %0d descriptor and %0d length errors counted", records_seen, descriptor_errors, length_errors);
    $finish;
  end

endmodule
