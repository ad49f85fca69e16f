// Deframer ingress: descriptor check, group tracking, CRS zeroing and frame load
// Beats arrive through a skid buffer. Each descriptor is registered, checked and
// compared with the expected (stream, part) position. The parts that a later or
// new-window descriptor skips are closed one record at a time before the named part
// is taken.
// A present part of an enabled stream asks the sequencer for a frame region and is
// written into it beat by beat with its CRS elements zeroed, and every part passed
// leaves one record in window order.
module ingress
  import tx_ifft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // deframer stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // configuration
  input  core_config_t config_snapshot,
  input  logic         config_valid,

  // load region
  output logic         load_request,
  output logic         load_half_size,
  input  logic         load_grant,
  input  logic         load_frame,
  input  logic         load_half,
  output logic         load_valid,
  output logic [8:0]   load_word,
  output logic [255:0] load_data,
  output logic         load_frame_out,

  // part records
  output logic         part_valid,
  output part_info_t   part_info,
  input  logic         part_ready,

  // status
  output logic         descriptor_error,
  output logic         length_error,
  output logic         ingress_idle
);

  typedef enum logic [3:0] {
    DISABLED,
    DROP,
    DESCRIPTOR,
    DECODE,
    CLOSE,
    PART,
    REQUEST,
    LOAD,
    LOAD_END,
    SKIP,
    STOP
  } state_t;

  // descriptor bits that must be zero
  localparam logic [255:0] RESERVED = {{192{1'b1}}, 32'h0, 19'h7ffff, 13'h0};

  // A loaded part's record is seen two cycles after its last load beat, so the bank
  // has taken that write before the sequencer can read the region.
  localparam logic [1:0] LOAD_SETTLE = 2'd1;

  state_t       state;
  logic         synced;
  logic         input_enable;
  stream_config_t [STREAMS-1:0] active_streams;

  // skid buffer
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_taken;

  // descriptor register
  logic [2:0]   descriptor_stream;
  logic [1:0]   descriptor_part;
  logic         descriptor_window_start;
  logic         descriptor_absent;
  logic [3:0]   descriptor_symbol;
  logic         descriptor_mbsfn;
  logic         descriptor_numerology;
  logic [31:0]  descriptor_phase;
  logic         descriptor_reserved;
  logic         descriptor_last;

  // expected position and the open group
  logic [2:0]   expected_stream;
  logic [1:0]   expected_part;
  logic         group_known;
  logic [3:0]   group_symbol;
  logic         group_mbsfn;
  logic         group_numerology;
  logic [3:0]   latest_symbol;
  logic         latest_mbsfn;
  logic         latest_numerology;

  // closing
  logic [2:0]   target_stream;
  logic [1:0]   target_part;
  logic         target_next_window;
  logic         close_to_disable;
  logic         close_recorded;

  // load
  logic         load_frame_granted;
  logic         load_half_granted;
  logic [7:0]   load_beat;
  logic         load_good;
  logic         load_overrun;
  logic         load_cut;
  logic [1:0]   load_settle;
  logic         part_last;
  logic [8:0]   skip_count;
  logic [8:0]   skip_expected;
  logic         skip_check;
  logic [7:0]   element_mask;

  // decode
  logic         malformed;
  logic [1:0]   named_part;
  logic [4:0]   named_position;
  logic [4:0]   expected_position;
  logic         named_later;
  logic         named_earlier;
  logic         named_enabled;
  logic         start_of_window;

  // part step
  logic         part_enabled;
  logic         part_mismatch;
  logic         part_numerology;
  logic         part_is_last;
  logic         part_size_half;
  logic [8:0]   part_beats;

  // close step
  logic         close_at_target;
  logic         close_in_target_group;
  logic         close_enabled;
  logic         close_group_last;
  logic         record_free;

  logic         record_push;
  part_info_t   record_next;
  logic         engine_enable;
  logic         load_last_beat;

  assign engine_enable = config_valid && config_snapshot.engine_enable;

  // deframer port
  skid_buffer #(
    .WIDTH(257)
  ) u_skid (
    .clk    (clk),
    .rst_n  (port_rst_n),
    .enable (input_enable),
    .s_valid(s_axis_tvalid),
    .s_ready(s_axis_tready),
    .s_data ({s_axis_tlast, s_axis_tdata}),
    .m_valid(beat_valid),
    .m_ready(beat_ready),
    .m_data ({beat_last, beat_data}),
    .holding()
  );

  always_comb begin
    case (state)
      DISABLED: beat_ready = 1'b1;
      DROP: beat_ready = 1'b1;
      DESCRIPTOR: beat_ready = engine_enable;
      LOAD: beat_ready = engine_enable;
      SKIP: beat_ready = engine_enable;
      default: beat_ready = 1'b0;
    endcase
  end

  assign beat_taken = beat_valid && beat_ready;

  // CRS zeroing
  crs_mask u_crs_mask (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (state == PART),
    .active    (descriptor_part != PART_LTE),
    .ports     (active_streams[descriptor_stream].ports),
    .cell_shift(active_streams[descriptor_stream].cell_shift),
    .symbol    (descriptor_symbol),
    .mbsfn     (descriptor_mbsfn),
    .numerology(descriptor_numerology),
    .advance   (state == LOAD && beat_taken),
    .mask      (element_mask)
  );

  // descriptor checks
  always_comb begin
    malformed = descriptor_part == 2'd3
             || descriptor_symbol > 4'd13
             || descriptor_window_start != (descriptor_stream == 3'd0)
             || (descriptor_part == PART_NR2 && !descriptor_numerology)
             || descriptor_reserved;

    // a second NR part named in a 15 kHz group is that group's last part
    named_part = descriptor_part;
    if (descriptor_stream == expected_stream && group_known && !group_numerology && descriptor_part == PART_NR2) begin
      named_part = PART_NR1;
    end

    named_position = {descriptor_stream, named_part};
    expected_position = {expected_stream, expected_part};
    named_later = named_position > expected_position;
    named_earlier = named_position < expected_position;
    named_enabled = active_streams[descriptor_stream].enable;
    start_of_window = !malformed && descriptor_stream == 3'd0 && descriptor_part == PART_LTE;
  end

  // named part
  always_comb begin
    part_enabled = active_streams[expected_stream].enable;
    part_mismatch = group_known
                 && (descriptor_symbol != group_symbol
                  || descriptor_mbsfn != group_mbsfn
                  || descriptor_numerology != group_numerology);
    part_numerology = group_known ? group_numerology : descriptor_numerology;
    part_is_last = expected_part == (part_numerology ? PART_NR2 : PART_NR1);
    part_size_half = descriptor_part != PART_LTE && descriptor_numerology;
    if (descriptor_absent) begin
      part_beats = 9'd0;
    end else if (part_size_half) begin
      part_beats = 9'd128;
    end else begin
      part_beats = 9'd256;
    end
  end

  // one step of closing
  always_comb begin
    close_at_target = !target_next_window
                   && expected_stream == target_stream
                   && expected_part == target_part;
    close_in_target_group = !target_next_window && !close_to_disable && expected_stream == target_stream;
    close_enabled = active_streams[expected_stream].enable;
    if (close_in_target_group) begin
      close_group_last = 1'b0;
    end else if (expected_part == PART_LTE) begin
      close_group_last = 1'b1;
    end else begin
      close_group_last = expected_part == (group_numerology ? PART_NR2 : PART_NR1);
    end
  end

  assign record_free = !part_valid || part_ready;

  // record contents
  always_comb begin
    record_push = 1'b0;
    record_next = '0;
    record_next.stream = expected_stream;
    record_next.part = expected_part;
    record_next.zero = 1'b1;
    record_next.symbol = descriptor_symbol;
    record_next.mbsfn = descriptor_mbsfn;
    record_next.numerology = descriptor_numerology;
    record_next.phase = descriptor_phase;

    case (state)
      CLOSE: begin
        record_push = record_free && !close_at_target && close_enabled;
        record_next.group_last = close_group_last;
        if (!close_in_target_group && expected_part == PART_LTE && target_next_window) begin
          record_next.symbol = latest_symbol;
          record_next.mbsfn = latest_mbsfn;
          record_next.numerology = latest_numerology;
        end else if (!close_in_target_group && expected_part != PART_LTE) begin
          record_next.symbol = group_symbol;
          record_next.mbsfn = group_mbsfn;
          record_next.numerology = group_numerology;
        end
      end
      PART: begin
        record_push = record_free && part_enabled && (part_mismatch || descriptor_absent || descriptor_last);
        record_next.group_last = part_is_last;
        if (group_known) begin
          record_next.symbol = group_symbol;
          record_next.mbsfn = group_mbsfn;
          record_next.numerology = group_numerology;
        end
      end
      LOAD_END: begin
        record_push = record_free && load_settle == 2'd0;
        record_next.stream = descriptor_stream;
        record_next.part = descriptor_part;
        record_next.zero = !load_good;
        record_next.granted = 1'b1;
        record_next.frame = load_frame_granted;
        record_next.half = load_half_granted;
        record_next.group_last = part_last;
        record_next.symbol = group_symbol;
        record_next.mbsfn = group_mbsfn;
        record_next.numerology = group_numerology;
      end
      default: begin
        record_push = 1'b0;
      end
    endcase

    if (record_next.part == PART_LTE) begin
      record_next.phase = 32'd0;
    end
  end

  // part record output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else if (record_push) begin
      part_valid <= 1'b1;
    end else if (part_ready) begin
      part_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      part_info <= record_next;
    end
  end

  // descriptor register
  always_ff @(posedge clk) begin
    if (state == DESCRIPTOR && beat_taken) begin
      descriptor_stream <= beat_data[2:0];
      descriptor_part <= beat_data[4:3];
      descriptor_window_start <= beat_data[5];
      descriptor_absent <= beat_data[6];
      descriptor_symbol <= beat_data[10:7];
      descriptor_mbsfn <= beat_data[11];
      descriptor_numerology <= beat_data[12];
      descriptor_phase <= beat_data[63:32];
      descriptor_reserved <= |(beat_data & RESERVED);
      descriptor_last <= beat_last;
    end
  end

  // load port
  assign load_last_beat = load_beat == (part_size_half ? 8'd127 : 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= state == LOAD && beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && beat_taken) begin
      for (int i = 0; i < SAMPLES_PER_BEAT; i++) begin
        load_data[32*i +: 32] <= element_mask[i] ? 32'd0 : beat_data[32*i +: 32];
      end
      if (part_size_half) begin
        load_word <= {load_half_granted, load_beat[6:0], 1'b0};
      end else begin
        load_word <= {load_beat, 1'b0};
      end
      load_frame_out <= load_frame_granted;
    end
  end

  assign load_request = state == REQUEST;
  assign load_half_size = part_size_half;

  // status
  assign ingress_idle = state == DISABLED && !part_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISABLED;
      synced <= 1'b0;
      input_enable <= 1'b0;
      descriptor_error <= 1'b0;
      length_error <= 1'b0;
      expected_stream <= 3'd0;
      expected_part <= PART_LTE;
      group_known <= 1'b0;
      close_recorded <= 1'b0;
      close_to_disable <= 1'b0;
      target_next_window <= 1'b0;
      load_settle <= 2'd0;
      active_streams <= '0;
    end else begin
      input_enable <= config_valid;
      descriptor_error <= 1'b0;
      length_error <= 1'b0;

      // configuration is taken between groups only
      if (state == DISABLED || state == DROP || (state == DESCRIPTOR && (!synced || expected_part == PART_LTE))) begin
        active_streams <= config_snapshot.streams;
      end

      case (state)
        DISABLED: begin
          synced <= 1'b0;
          if (engine_enable) begin
            state <= DROP;
          end
        end

        DROP: begin
          if (!engine_enable) begin
            state <= DISABLED;
          end else if (beat_taken && beat_last) begin
            state <= DESCRIPTOR;
          end
        end

        DESCRIPTOR: begin
          if (!engine_enable) begin
            state <= STOP;
          end else if (beat_taken) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          skip_check <= 1'b0;
          skip_count <= 9'd0;
          if (!synced) begin
            if (start_of_window) begin
              synced <= 1'b1;
              expected_stream <= 3'd0;
              expected_part <= PART_LTE;
              group_known <= 1'b0;
              state <= PART;
            end else begin
              state <= descriptor_last ? DESCRIPTOR : SKIP;
            end
          end else if (malformed) begin
            descriptor_error <= 1'b1;
            state <= descriptor_last ? DESCRIPTOR : SKIP;
          end else if (named_earlier && !descriptor_window_start) begin
            descriptor_error <= named_enabled;
            state <= descriptor_last ? DESCRIPTOR : SKIP;
          end else if (named_earlier || named_later) begin
            target_stream <= descriptor_stream;
            target_part <= named_part;
            target_next_window <= named_earlier;
            close_to_disable <= 1'b0;
            close_recorded <= 1'b0;
            state <= CLOSE;
          end else begin
            state <= PART;
          end
        end

        CLOSE: begin
          if (close_at_target) begin
            descriptor_error <= close_recorded && !close_to_disable;
            state <= close_to_disable ? DISABLED : PART;
          end else if (record_free) begin
            close_recorded <= close_recorded || close_enabled;
            if (close_group_last) begin
              expected_stream <= expected_stream + 3'd1;
              expected_part <= PART_LTE;
              group_known <= 1'b0;
              active_streams <= config_snapshot.streams;
              if (expected_stream == 3'd7) begin
                target_next_window <= 1'b0;
              end
            end else begin
              expected_part <= expected_part + 2'd1;
            end
          end
        end

        PART: begin
          if (record_free) begin
            if (!group_known) begin
              group_known <= 1'b1;
              group_symbol <= descriptor_symbol;
              group_mbsfn <= descriptor_mbsfn;
              group_numerology <= descriptor_numerology;
            end
            if (!part_mismatch) begin
              latest_symbol <= descriptor_symbol;
              latest_mbsfn <= descriptor_mbsfn;
              latest_numerology <= descriptor_numerology;
            end
            part_last <= part_is_last;
            if (part_is_last) begin
              expected_stream <= expected_stream + 3'd1;
              expected_part <= PART_LTE;
              group_known <= 1'b0;
            end else begin
              expected_part <= expected_part + 2'd1;
            end

            // a part taken as zero still has its length checked
            skip_check <= part_enabled;
            skip_expected <= part_beats;
            descriptor_error <= part_enabled && part_mismatch;
            if (descriptor_last) begin
              length_error <= part_enabled && part_beats != 9'd0;
              state <= DESCRIPTOR;
            end else if (!part_enabled || part_mismatch || descriptor_absent) begin
              state <= SKIP;
            end else begin
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          load_beat <= 8'd0;
          load_cut <= 1'b0;
          if (load_grant) begin
            load_frame_granted <= load_frame;
            load_half_granted <= load_half;
            state <= LOAD;
          end
        end

        // A disable cuts the part being loaded, which then counts as zero.
        LOAD: begin
          if (!engine_enable) begin
            load_good <= 1'b0;
            load_overrun <= 1'b0;
            load_cut <= 1'b1;
            load_settle <= LOAD_SETTLE;
            state <= LOAD_END;
          end else if (beat_taken) begin
            load_beat <= load_beat + 8'd1;
            if (beat_last || load_last_beat) begin
              load_good <= beat_last && load_last_beat;
              load_overrun <= !beat_last;
              load_settle <= LOAD_SETTLE;
              state <= LOAD_END;
            end
          end
        end

        LOAD_END: begin
          skip_check <= 1'b0;
          if (load_settle != 2'd0) begin
            load_settle <= load_settle - 2'd1;
          end else if (record_free) begin
            length_error <= !load_good && !load_cut;
            if (load_cut) begin
              state <= STOP;
            end else begin
              state <= load_overrun ? SKIP : DESCRIPTOR;
            end
          end
        end

        SKIP: begin
          if (!engine_enable) begin
            state <= STOP;
          end else if (beat_taken) begin
            if (skip_count != 9'h1ff) begin
              skip_count <= skip_count + 9'd1;
            end
            if (beat_last) begin
              length_error <= skip_check && {1'b0, skip_count} + 10'd1 != {1'b0, skip_expected};
              state <= DESCRIPTOR;
            end
          end
        end

        // The engine enable is taken in every state that waits on the deframer. An open
        // group is closed with its missing parts as zero; the beats of the packet in
        // progress and every later beat are dropped in DISABLED and DROP.
        STOP: begin
          if (synced && expected_part != PART_LTE) begin
            target_stream <= expected_stream + 3'd1;
            target_part <= PART_LTE;
            target_next_window <= expected_stream == 3'd7;
            close_to_disable <= 1'b1;
            close_recorded <= 1'b0;
            state <= CLOSE;
          end else begin
            state <= DISABLED;
          end
        end

        default: begin
          state <= DISABLED;
        end
      endcase
    end
  end

endmodule
