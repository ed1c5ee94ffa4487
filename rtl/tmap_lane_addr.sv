// =============================================================================
// tmap_lane_addr.sv : bank, address and slot of one pair
// =============================================================================

module tmap_lane_addr
  import tmap_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,

  input  logic       in_valid,
  input  logic       ldpc,
  input  logic [2:0] size,
  input  logic [6:0] base,
  input  logic [9:0] data_index,
  input  logic       odd_subblock,
  input  logic [2:0] stream,
  input  logic       half,
  input  logic       parity,

  output logic       out_valid,
  output logic [3:0] out_bank,
  output logic [7:0] out_addr,
  output logic [3:0] out_slot,
  output logic       busy
);

  // ===========================================================================
  // Mapping constants
  // ===========================================================================

  // Both mappings have the form index = v * X - floor(v / d) * (N_SD - 1),
  // with X = N_SD / d. LDPC takes v = p and d = D_TM. BCC takes the rotated
  // tone v = m' and d = N_row / N_BPSCS, where X is then N_col. The sizes
  // from 52 to 242 have the same d and X for both codes.
  localparam logic [2:0] MAP_26_LDPC = 3'd0;
  localparam logic [2:0] MAP_26_BCC  = 3'd1;
  localparam logic [2:0] MAP_52      = 3'd2;
  localparam logic [2:0] MAP_106     = 3'd3;
  localparam logic [2:0] MAP_242     = 3'd4;
  localparam logic [2:0] MAP_484     = 3'd5;
  localparam logic [2:0] MAP_996     = 3'd6;

  function automatic logic [2:0] map_code(input logic code_ldpc, input logic [2:0] code_size);
    case (code_size)
      RU_26:   map_code = code_ldpc ? MAP_26_LDPC : MAP_26_BCC;
      RU_52:   map_code = MAP_52;
      RU_106:  map_code = MAP_106;
      RU_242:  map_code = MAP_242;
      RU_484:  map_code = MAP_484;
      default: map_code = MAP_996;
    endcase
  endfunction

  // Quotients are (v * ceil(2^13 / d)) >> 13, exact for every v below 1024.
  // The constants are registered in stage A, so each multiplier starts from
  // flops rather than behind the decode of the size.
  function automatic logic [11:0] reciprocal(input logic [2:0] code);
    case (code)
      MAP_106: reciprocal = 12'd1366;
      MAP_242: reciprocal = 12'd911;
      MAP_484: reciprocal = 12'd683;
      MAP_996: reciprocal = 12'd410;
      default: reciprocal = 12'd2731;
    endcase
  endfunction

  function automatic logic [5:0] columns(input logic [2:0] code);
    case (code)
      MAP_26_LDPC: columns = 6'd24;
      MAP_26_BCC:  columns = 6'd8;
      MAP_52:      columns = 6'd16;
      MAP_106:     columns = 6'd17;
      MAP_242:     columns = 6'd26;
      MAP_484:     columns = 6'd39;
      default:     columns = 6'd49;
    endcase
  endfunction

  // ===========================================================================
  // Stage A: frequency rotation
  // ===========================================================================

  logic [2:0]  code;
  logic [9:0]  tone_count;
  logic [9:0]  rotation;
  logic [9:0]  rotated_sum;
  logic [9:0]  rotated;

  logic        a_valid;
  logic        a_identity;
  logic [11:0] a_reciprocal;
  logic [5:0]  a_columns;
  logic [9:0]  a_last_tone;
  logic        a_shared;
  logic [9:0]  a_value;
  logic        a_odd_subblock;
  logic [3:0]  a_bank;
  logic        a_parity;
  logic [6:0]  a_base;

  always_comb begin
    code        = map_code(ldpc, size);
    tone_count  = data_tones(size);
    rotation    = 10'(bcc_stream_rotation(stream[1:0]) * bcc_rotation(size));
    rotated_sum = data_index + rotation;
    rotated     = (rotated_sum >= tone_count) ? rotated_sum - tone_count : rotated_sum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (enable) begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      a_identity     <= code == MAP_26_LDPC;
      a_reciprocal   <= reciprocal(code);
      a_columns      <= columns(code);
      a_last_tone    <= tone_count - 10'd1;
      a_shared       <= (size == RU_2X996) || (size == RU_4X996);
      a_value        <= ldpc ? data_index : rotated;
      a_odd_subblock <= odd_subblock;
      a_bank         <= {half, stream};
      a_parity       <= parity;
      a_base         <= base;
    end
  end

  // ===========================================================================
  // Stage B: quotient and column product
  // ===========================================================================

  logic [21:0] scaled;
  logic [9:0]  quotient;
  logic [10:0] column_product;

  logic        b_valid;
  logic        b_shared;
  logic [9:0]  b_last_tone;
  logic [9:0]  b_quotient;
  logic [10:0] b_product;
  logic        b_odd_subblock;
  logic [3:0]  b_bank;
  logic        b_parity;
  logic [6:0]  b_base;

  always_comb begin
    scaled         = a_value * a_reciprocal;
    quotient       = a_identity ? a_value : 10'(scaled >> 13);
    column_product = 11'(a_value * 11'(a_columns));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (enable) begin
      b_valid <= a_valid;
    end
  end

  // Only the low 11 bits of the products are kept, because the slot within
  // a half is below 2048 and every later sum is taken modulo 2048.
  always_ff @(posedge clk) begin
    if (enable) begin
      b_shared       <= a_shared;
      b_last_tone    <= a_last_tone;
      b_quotient     <= quotient;
      b_product      <= column_product;
      b_odd_subblock <= a_odd_subblock;
      b_bank         <= a_bank;
      b_parity       <= a_parity;
      b_base         <= a_base;
    end
  end

  // ===========================================================================
  // Stage C: slot within the subblock
  // ===========================================================================

  logic [10:0] correction;

  logic        c_valid;
  logic        c_shared;
  logic [10:0] c_tone_slot;
  logic        c_odd_subblock;
  logic [3:0]  c_bank;
  logic        c_parity;
  logic [6:0]  c_base;

  assign correction = 11'(b_quotient * 11'(b_last_tone));

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else if (enable) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      c_shared       <= b_shared;
      c_tone_slot    <= b_product - correction;
      c_odd_subblock <= b_odd_subblock;
      c_bank         <= b_bank;
      c_parity       <= b_parity;
      c_base         <= b_base;
    end
  end

  // ===========================================================================
  // Stage D: region slot and SRAM address
  // ===========================================================================

  logic [10:0] region_slot;
  logic [10:0] half_slot;

  always_comb begin
    region_slot = c_shared ? {c_tone_slot[9:0], c_odd_subblock} : c_tone_slot;
    half_slot   = {c_base, 4'b0000} + region_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      out_bank <= c_bank;
      out_addr <= {c_parity, half_slot[10:4]};
      out_slot <= half_slot[3:0];
    end
  end

  assign busy = a_valid | b_valid | c_valid | out_valid;

endmodule
