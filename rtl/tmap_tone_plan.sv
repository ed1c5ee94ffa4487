// =============================================================================
// tmap_tone_plan.sv : RU, pilot and null plan of one tone
// =============================================================================

module tmap_tone_plan
  import tmap_pkg::*;
(
  input  logic               clk,
  input  logic               enable,

  input  logic        [11:0] tone,
  input  work_entry_t        entries [ENTRIES],
  input  logic        [2:0]  symbol_n,
  input  logic        [6:0]  pilot_index,
  output logic               hit,
  output logic        [3:0]  entry,
  output logic        [1:0]  kind,
  output logic        [9:0]  data_index,
  output logic        [1:0]  subblock,
  output logic               pilot_neg
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int PILOTS_MAX = 16;

  // Pilot offsets from the first tone of the RU, or of the 1001-tone span of
  // each 80 MHz subblock for 996 and up (IEEE Std 802.11ax-2021, 27.3.12.13,
  // lowest RU of each size in an 80 MHz subblock). The same list is used at
  // every start tone. Unused places hold 1023, which no offset reaches.
  localparam logic [9:0] PILOT_OFFSET [6][PILOTS_MAX] = '{
    '{10'd5,   10'd19,  10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023,
      10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023},
    '{10'd5,   10'd19,  10'd31,   10'd45,   10'd1023, 10'd1023, 10'd1023, 10'd1023,
      10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023},
    '{10'd5,   10'd31,  10'd73,   10'd99,   10'd1023, 10'd1023, 10'd1023, 10'd1023,
      10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023},
    '{10'd6,   10'd32,  10'd74,   10'd100,  10'd140,  10'd166,  10'd208,  10'd234,
      10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023},
    '{10'd6,   10'd32,  10'd74,   10'd100,  10'd140,  10'd166,  10'd208,  10'd234,
      10'd248,  10'd274,  10'd316,  10'd342,  10'd382,  10'd408,  10'd450,  10'd476},
    '{10'd32,  10'd100, 10'd166,  10'd234,  10'd274,  10'd342,  10'd408,  10'd476,
      10'd524,  10'd592,  10'd658,  10'd726,  10'd766,  10'd834,  10'd900,  10'd968}
  };

  // DC nulls of a 996-tone subblock
  localparam logic [9:0] DC_FIRST = 10'd498;
  localparam logic [9:0] DC_LAST  = 10'd502;

  // Pilot pattern Psi, bit i set where Psi[i mod len] is -1 (IEEE Std
  // 802.11ax-2021, 27.3.12.13). Each pattern is repeated to eight places, so
  // (m + n) mod 8 indexes every length.
  localparam logic [7:0] PSI_26   = 8'b1010_1010;
  localparam logic [7:0] PSI_106  = 8'b1000_1000;
  localparam logic [7:0] PSI_242  = 8'b0001_1000;

  // Pilot polarity p_0 .. p_126 of IEEE Std 802.11-2020, 17.3.5.10, bit i set
  // where p_i is -1. It is the output of the scrambler x^7 + x^4 + 1 from the
  // all-ones state. Index 127 is never used.
  localparam logic [127:0] POLARITY = 128'h7f1d8a5f542de72b306d746440934f70;

  // ===========================================================================
  // Entry match
  // ===========================================================================

  // The end of a small RU is found from tone - start - span in one carry
  // chain, beside the subtraction, to keep it off the select path.
  logic [ENTRIES-1:0] match;
  logic [12:0]        difference [ENTRIES];
  logic [13:0]        beyond     [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      difference[e] = {1'b0, tone} - {1'b0, entries[e].start};
      beyond[e]     = {2'b0, tone} - {2'b0, entries[e].start} - {3'b0, span_tones(entries[e].size)};
      if (entries[e].size <= RU_484) begin
        match[e] = entries[e].valid
                 && !difference[e][12]
                 && beyond[e][13];
      end else begin
        match[e] = entries[e].valid
                 && !difference[e][12]
                 && (difference[e][9:0] < 10'd1001)
                 && ({1'b0, difference[e][11:10]} < subblocks(entries[e].size));
      end
    end
  end

  // ===========================================================================
  // Matching entry
  // ===========================================================================

  // The table never holds two valid entries that overlap, so at most one
  // entry matches and an OR of the masked fields selects it.
  logic [3:0] match_entry;
  logic [9:0] match_offset;
  logic [1:0] match_span;
  logic [2:0] match_size;

  always_comb begin
    match_entry  = '0;
    match_offset = '0;
    match_span   = '0;
    match_size   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_entry  = match_entry  | ({4{match[e]}} & 4'(e));
      match_offset = match_offset | ({10{match[e]}} & difference[e][9:0]);
      match_span   = match_span   | ({2{match[e]}} & difference[e][11:10]);
      match_size   = match_size   | ({3{match[e]}} & entries[e].size);
    end
  end

  // ===========================================================================
  // Stage register
  // ===========================================================================

  // The plan is cut after the entry match, so every output belongs to the
  // tone of the previous enabled edge. The pilot polarity is looked up here
  // too, and the second stage works from these registers alone.
  logic [9:0] offset;
  logic [1:0] span_index;
  logic [2:0] size;
  logic [2:0] symbol_q;
  logic       polarity_neg;

  always_ff @(posedge clk) begin
    if (enable) begin
      hit          <= |match;
      entry        <= match_entry;
      offset       <= match_offset;
      span_index   <= match_span;
      size         <= match_size;
      symbol_q     <= symbol_n;
      polarity_neg <= POLARITY[pilot_index];
    end
  end

  // ===========================================================================
  // Pilot search
  // ===========================================================================

  // Every tone below the offset that carries no data, pilots and DC nulls
  // alike, in rising order per size. Unused places hold 1023.
  localparam int SKIPS_MAX = PILOTS_MAX + 5;

  localparam logic [9:0] SKIP_OFFSET_996 [SKIPS_MAX] = '{
    10'd32,  10'd100, 10'd166, 10'd234, 10'd274, 10'd342, 10'd408, 10'd476,
    10'd498, 10'd499, 10'd500, 10'd501, 10'd502,
    10'd524, 10'd592, 10'd658, 10'd726, 10'd766, 10'd834, 10'd900, 10'd968
  };

  function automatic logic [9:0] skip_offset(input int size_class, input int i);
    if (size_class == 5) begin
      skip_offset = SKIP_OFFSET_996[i];
    end else if (i < PILOTS_MAX) begin
      skip_offset = PILOT_OFFSET[size_class][i];
    end else begin
      skip_offset = 10'd1023;
    end
  endfunction

  logic [2:0]            size_class;
  logic [SKIPS_MAX-1:0]  skip_below;
  logic [PILOTS_MAX-1:0] pilot_equal;
  logic                  is_pilot;
  logic                  is_dc;
  logic [SKIPS_MAX:0]    skip_count;

  assign size_class = (size > RU_996) ? 3'(RU_996) : size;

  always_comb begin
    skip_below  = '0;
    pilot_equal = '0;
    for (int c = 0; c < 6; c++) begin
      if (size_class == 3'(c)) begin
        for (int i = 0; i < SKIPS_MAX; i++) begin
          skip_below[i] = skip_offset(c, i) < offset;
        end
        for (int i = 0; i < PILOTS_MAX; i++) begin
          pilot_equal[i] = PILOT_OFFSET[c][i] == offset;
        end
      end
    end
  end

  assign is_pilot = |pilot_equal;
  assign is_dc    = (size >= RU_996) && (offset >= DC_FIRST) && (offset <= DC_LAST);

  // skip_below is a thermometer code, so its top edge gives the count of
  // skipped tones in one-hot form. The data index is then picked from offset
  // minus every possible count, which keeps a carry chain off the end of the
  // path.
  always_comb begin
    skip_count[0]         = !skip_below[0];
    skip_count[SKIPS_MAX] = skip_below[SKIPS_MAX-1];
    for (int i = 1; i < SKIPS_MAX; i++) begin
      skip_count[i] = skip_below[i-1] && !skip_below[i];
    end
  end

  always_comb begin
    data_index = '0;
    for (int a = 0; a <= SKIPS_MAX; a++) begin
      data_index = data_index | ({10{skip_count[a]}} & (offset - 10'(a)));
    end
  end

  // ===========================================================================
  // Tone kind
  // ===========================================================================

  always_comb begin
    if (!hit || is_dc) begin
      kind = KIND_ZERO;
    end else if (is_pilot) begin
      kind = KIND_PILOT;
    end else begin
      kind = KIND_DATA;
    end
  end

  assign subblock = (size >= RU_996) ? span_index : 2'd0;

  // ===========================================================================
  // Pilot sign
  // ===========================================================================

  // Pilot m takes Psi[(m + n) mod 8], so the pattern is turned by n first and
  // then picked by the one-hot pilot match.
  logic [7:0] pattern;
  logic [7:0] turned;
  logic       pattern_neg;

  always_comb begin
    case (size)
      RU_26:          pattern = PSI_26;
      RU_52, RU_106:  pattern = PSI_106;
      default:        pattern = PSI_242;
    endcase
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      turned[k] = pattern[3'(k) + symbol_q];
    end
  end

  always_comb begin
    pattern_neg = 1'b0;
    for (int i = 0; i < PILOTS_MAX; i++) begin
      pattern_neg = pattern_neg | (pilot_equal[i] & turned[i % 8]);
    end
  end

  assign pilot_neg = polarity_neg ^ pattern_neg;

endmodule
