// =============================================================================
// tmap_qam.sv : per-lane slot select, Gray mapping and scaling
// =============================================================================

module tmap_qam
  import tmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              rst,
  input  logic [LANES-1:0]                  lane_clk,

  input  logic [LANES-1:0]                  stage1_valid,
  input  logic [LANES-1:0][WORD_BITS-1:0]   stage1_word,
  input  logic [LANES-1:0][3:0]             stage1_tag,
  input  logic [LANES-1:0][2:0]             stage1_stream,
  input  logic [LANES-1:0][3:0]             stage1_slot,
  input  logic [LANES-1:0][3:0]             stage1_mcs,
  input  logic [LANES-1:0][FACTOR_BITS-1:0] stage1_factor,

  output logic [LANES-1:0]                  map_valid,
  output logic [LANES-1:0][3:0]             map_tag,
  output logic [LANES-1:0][2:0]             map_stream,
  output logic [LANES-1:0][SAMPLE_BITS-1:0] map_i,
  output logic [LANES-1:0][SAMPLE_BITS-1:0] map_q,

  output logic [LANES-1:0]                  lane_busy
);

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  // Products are kept modulo 2^18, which leaves bits [17:2] exact for the
  // 16-bit result.
  localparam int PRODUCT_BITS = SAMPLE_BITS + 2;
  localparam int AXIS_MAX     = 6;
  localparam int ROWS         = AXIS_MAX + 1;

  typedef logic [PRODUCT_BITS-1:0] product_t;

  // Magnitude of one Gray-coded axis of width bits, bits[0] first in time.
  // Bit 0 gives the sign, and magnitude bit (width - i) is the inverted
  // parity of bits 1 .. i, whatever the sign.
  function automatic logic [AXIS_MAX-1:0] axis_magnitude(input logic [AXIS_MAX-1:0] bits,
                                                        input int                  width);
    logic parity;
    axis_magnitude = AXIS_MAX'(1);
    parity         = 1'b0;
    for (int i = 1; i < AXIS_MAX; i++) begin
      if (i < width) begin
        parity                  = parity ^ bits[i];
        axis_magnitude[width-i] = ~parity;
      end
    end
  endfunction

  // one 3:2 carry-save step
  function automatic logic [2*PRODUCT_BITS-1:0] compress(input product_t a,
                                                         input product_t b,
                                                         input product_t c);
    product_t sum;
    product_t carry;
    sum      = a ^ b ^ c;
    carry    = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // Rows of magnitude times factor, inverted for a negative level. The factor
  // comes in already inverted, so the sign only fills the bits around it. The
  // last row adds the rounding 2, and for a negative level also the 6 that
  // the six inverted rows still lack.
  function automatic logic [2*PRODUCT_BITS-1:0] scale_rows(input logic                   negative,
                                                           input logic [AXIS_MAX-1:0]    magnitude,
                                                           input logic [FACTOR_BITS-1:0] factor);
    product_t row [ROWS];
    product_t fill;
    product_t extended;
    logic [2*PRODUCT_BITS-1:0] level_one_a;
    logic [2*PRODUCT_BITS-1:0] level_one_b;
    logic [2*PRODUCT_BITS-1:0] level_two;
    logic [2*PRODUCT_BITS-1:0] level_three;
    logic [2*PRODUCT_BITS-1:0] level_four;

    fill     = {PRODUCT_BITS{negative}};
    extended = {{(PRODUCT_BITS-FACTOR_BITS){negative}}, factor};
    for (int j = 0; j < AXIS_MAX; j++) begin
      row[j] = magnitude[j] ? ((extended << j) | (fill & product_t'((1 << j) - 1))) : fill;
    end
    row[AXIS_MAX] = negative ? product_t'(8) : product_t'(2);

    level_one_a = compress(row[0], row[1], row[2]);
    level_one_b = compress(row[3], row[4], row[5]);
    level_two   = compress(level_one_a[PRODUCT_BITS-1:0],
                           level_one_a[2*PRODUCT_BITS-1:PRODUCT_BITS],
                           level_one_b[PRODUCT_BITS-1:0]);
    level_three = compress(level_two[PRODUCT_BITS-1:0],
                           level_two[2*PRODUCT_BITS-1:PRODUCT_BITS],
                           level_one_b[2*PRODUCT_BITS-1:PRODUCT_BITS]);
    level_four  = compress(level_three[PRODUCT_BITS-1:0],
                           level_three[2*PRODUCT_BITS-1:PRODUCT_BITS],
                           row[AXIS_MAX]);
    scale_rows = level_four;
  endfunction

  // ===========================================================================
  // Lanes
  // ===========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // -------------------------------------------------------------------------
    // Stage 2: slot select
    // -------------------------------------------------------------------------

    logic                   select_valid;
    logic [3:0]             select_tag;
    logic [2:0]             select_stream;
    logic [FACTOR_BITS-1:0] select_factor;
    logic [SLOT_BITS-1:0]   select_bits;
    logic                   select_bpsk;
    logic [AXIS_MAX:1]      select_width;
    logic [3:0]             stage1_bpscs;

    assign stage1_bpscs = bpscs(stage1_mcs[lane]);

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= stage1_valid[lane];
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      select_tag    <= stage1_tag[lane];
      select_stream <= stage1_stream[lane];
      select_factor <= stage1_factor[lane];
      select_bits   <= stage1_word[lane][SLOT_BITS*stage1_slot[lane] +: SLOT_BITS];
      select_bpsk   <= stage1_bpscs == 4'd1;
      for (int k = 1; k <= AXIS_MAX; k++) begin
        select_width[k] <= (stage1_bpscs == 4'(2 * k)) || ((k == 1) && (stage1_bpscs == 4'd1));
      end
    end

    // -------------------------------------------------------------------------
    // Stage 3: Gray mapping
    // -------------------------------------------------------------------------

    logic [AXIS_MAX-1:0] i_magnitude;
    logic [AXIS_MAX-1:0] q_magnitude;
    logic                q_positive;

    always_comb begin
      i_magnitude = '0;
      q_magnitude = '0;
      q_positive  = 1'b0;
      for (int k = 1; k <= AXIS_MAX; k++) begin
        if (select_width[k]) begin
          i_magnitude = i_magnitude | axis_magnitude(AXIS_MAX'(select_bits), k);
          q_magnitude = q_magnitude | axis_magnitude(AXIS_MAX'(select_bits >> k), k);
          q_positive  = q_positive  | select_bits[k];
        end
      end
      if (select_bpsk) begin
        q_magnitude = '0;
      end
    end

    logic                   gray_valid;
    logic [3:0]             gray_tag;
    logic [2:0]             gray_stream;
    logic                   gray_i_negative;
    logic                   gray_q_negative;
    logic [FACTOR_BITS-1:0] gray_i_factor;
    logic [FACTOR_BITS-1:0] gray_q_factor;
    logic [AXIS_MAX-1:0]    gray_i_magnitude;
    logic [AXIS_MAX-1:0]    gray_q_magnitude;

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        gray_valid <= 1'b0;
      end else begin
        gray_valid <= select_valid;
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      gray_tag         <= select_tag;
      gray_stream      <= select_stream;
      gray_i_negative  <= !select_bits[0];
      gray_q_negative  <= !q_positive && !select_bpsk;
      gray_i_factor    <= select_factor ^ {FACTOR_BITS{!select_bits[0]}};
      gray_q_factor    <= select_factor ^ {FACTOR_BITS{!q_positive && !select_bpsk}};
      gray_i_magnitude <= i_magnitude;
      gray_q_magnitude <= q_magnitude;
    end

    // -------------------------------------------------------------------------
    // Stage 4: partial products in carry-save form
    // -------------------------------------------------------------------------

    logic                      scale_valid;
    logic [3:0]                scale_tag;
    logic [2:0]                scale_stream;
    logic [2*PRODUCT_BITS-1:0] i_rows;
    logic [2*PRODUCT_BITS-1:0] q_rows;

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        scale_valid <= 1'b0;
      end else begin
        scale_valid <= gray_valid;
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      scale_tag    <= gray_tag;
      scale_stream <= gray_stream;
      i_rows       <= scale_rows(gray_i_negative, gray_i_magnitude, gray_i_factor);
      q_rows       <= scale_rows(gray_q_negative, gray_q_magnitude, gray_q_factor);
    end

    // -------------------------------------------------------------------------
    // Stage 5: final addition
    // -------------------------------------------------------------------------

    logic                   result_valid;
    logic [3:0]             result_tag;
    logic [2:0]             result_stream;
    logic [SAMPLE_BITS-1:0] result_i;
    logic [SAMPLE_BITS-1:0] result_q;

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= scale_valid;
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      result_tag    <= scale_tag;
      result_stream <= scale_stream;
      result_i      <= SAMPLE_BITS'((i_rows[PRODUCT_BITS-1:0] + i_rows[2*PRODUCT_BITS-1:PRODUCT_BITS]) >> 2);
      result_q      <= SAMPLE_BITS'((q_rows[PRODUCT_BITS-1:0] + q_rows[2*PRODUCT_BITS-1:PRODUCT_BITS]) >> 2);
    end

    assign map_valid[lane]  = result_valid;
    assign map_tag[lane]    = result_tag;
    assign map_stream[lane] = result_stream;
    assign map_i[lane]      = result_i;
    assign map_q[lane]      = result_q;

    assign lane_busy[lane] = select_valid || gray_valid || scale_valid || result_valid;

  end

endmodule
