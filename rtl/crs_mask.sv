// CRS zeroing mask for NR element beats
// At start we form the set of CRS residues (LTE subcarrier k mod 6) for the window
// and reset a counter that holds k mod 6 of lane 0. The counter steps by 2 per beat
// at 15 kHz and by 4 at 30 kHz, and is reloaded where the upper band begins, since
// the bins between the bands and bin 0 have no LTE subcarrier. The mask for the
// next beat is registered while the current one is taken.
module crs_mask (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       active,
  input  logic [1:0] ports,
  input  logic [2:0] cell_shift,
  input  logic [3:0] symbol,
  input  logic       mbsfn,
  input  logic       numerology,
  input  logic       advance,
  output logic [7:0] mask
);

  // band edges, in beats of eight bins
  localparam logic [7:0] WIDE_LOWER_LAST = 8'd75;
  localparam logic [7:0] WIDE_UPPER_FIRST = 8'd181;
  localparam logic [7:0] NARROW_LOWER_LAST = 8'd37;
  localparam logic [7:0] NARROW_UPPER_FIRST = 8'd90;

  // residue of lane 0 in beat 0, and where the upper band begins
  localparam logic [2:0] LOWER_RESIDUE = 3'd5;
  localparam logic [2:0] WIDE_UPPER_RESIDUE = 3'd0;
  localparam logic [2:0] NARROW_UPPER_RESIDUE = 3'd4;

  logic [5:0] residues;
  logic       narrow;
  logic [7:0] beat;
  logic [2:0] position;

  logic [2:0] shift;
  logic [2:0] opposite;
  logic [3:0] line;
  logic [5:0] pair;
  logic [5:0] single;
  logic [5:0] start_residues;

  logic [7:0] next_beat;
  logic [2:0] next_position;
  logic [2:0] step_position;
  logic [5:0] mask_residues;
  logic       mask_narrow;
  logic [7:0] mask_beat;
  logic [2:0] mask_position;
  logic [5:0] rotated;
  logic [7:0] lanes;
  logic [7:0] in_band;

  // residue set of the window
  always_comb begin
    shift = (cell_shift >= 3'd6) ? cell_shift - 3'd6 : cell_shift;
    opposite = (shift >= 3'd3) ? shift - 3'd3 : shift + 3'd3;
    line = (symbol >= 4'd7) ? symbol - 4'd7 : symbol;
    single = 6'd1 << shift;
    pair = single | (6'd1 << opposite);
    start_residues = 6'd0;
    if (active && ports != 2'd3) begin
      if (mbsfn) begin
        if (symbol == 4'd0) begin
          start_residues = (ports == 2'd0) ? single : pair;
        end else if (symbol == 4'd1 && ports == 2'd2) begin
          start_residues = pair;
        end
      end else begin
        case (ports)
          2'd0: begin
            if (line == 4'd0) begin
              start_residues = single;
            end else if (line == 4'd4) begin
              start_residues = 6'd1 << opposite;
            end
          end
          2'd1: begin
            if (line == 4'd0 || line == 4'd4) begin
              start_residues = pair;
            end
          end
          default: begin
            if (line == 4'd0 || line == 4'd1 || line == 4'd4) begin
              start_residues = pair;
            end
          end
        endcase
      end
    end
  end

  // next position of lane 0
  always_comb begin
    next_beat = beat + 8'd1;
    if (narrow) begin
      step_position = (position >= 3'd2) ? position - 3'd2 : position + 3'd4;
    end else begin
      step_position = (position >= 3'd4) ? position - 3'd4 : position + 3'd2;
    end
    if (!narrow && next_beat == WIDE_UPPER_FIRST) begin
      next_position = WIDE_UPPER_RESIDUE;
    end else if (narrow && next_beat == NARROW_UPPER_FIRST) begin
      next_position = NARROW_UPPER_RESIDUE;
    end else begin
      next_position = step_position;
    end
  end

  // mask of the beat that is taken next
  always_comb begin
    if (start) begin
      mask_residues = start_residues;
      mask_narrow = numerology;
      mask_beat = 8'd0;
      mask_position = LOWER_RESIDUE;
    end else begin
      mask_residues = residues;
      mask_narrow = narrow;
      mask_beat = next_beat;
      mask_position = next_position;
    end

    case (mask_position)
      3'd0: rotated = mask_residues;
      3'd1: rotated = {mask_residues[0], mask_residues[5:1]};
      3'd2: rotated = {mask_residues[1:0], mask_residues[5:2]};
      3'd3: rotated = {mask_residues[2:0], mask_residues[5:3]};
      3'd4: rotated = {mask_residues[3:0], mask_residues[5:4]};
      default: rotated = {mask_residues[4:0], mask_residues[5]};
    endcase

    if (mask_narrow) begin
      lanes = {rotated[2], rotated[0], rotated[4], rotated[2], rotated[0], rotated[4], rotated[2], rotated[0]};
    end else begin
      lanes = {rotated[1:0], rotated[5:0]};
    end

    if (mask_narrow) begin
      if (mask_beat == 8'd0) begin
        in_band = 8'hfe;
      end else if (mask_beat < NARROW_LOWER_LAST) begin
        in_band = 8'hff;
      end else if (mask_beat == NARROW_LOWER_LAST) begin
        in_band = 8'h1f;
      end else if (mask_beat < NARROW_UPPER_FIRST) begin
        in_band = 8'h00;
      end else if (mask_beat == NARROW_UPPER_FIRST) begin
        in_band = 8'hf0;
      end else begin
        in_band = 8'hff;
      end
    end else begin
      if (mask_beat == 8'd0) begin
        in_band = 8'hfe;
      end else if (mask_beat < WIDE_LOWER_LAST) begin
        in_band = 8'hff;
      end else if (mask_beat == WIDE_LOWER_LAST) begin
        in_band = 8'h01;
      end else if (mask_beat < WIDE_UPPER_FIRST) begin
        in_band = 8'h00;
      end else begin
        in_band = 8'hff;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residues <= 6'd0;
      narrow <= 1'b0;
      beat <= 8'd0;
      position <= LOWER_RESIDUE;
      mask <= 8'd0;
    end else if (start || advance) begin
      residues <= mask_residues;
      narrow <= mask_narrow;
      beat <= mask_beat;
      position <= mask_position;
      mask <= lanes & in_band;
    end
  end

endmodule
