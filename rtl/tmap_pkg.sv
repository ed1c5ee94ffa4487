// =============================================================================
// tmap_pkg.sv : shared sizes, codes and table types
// =============================================================================

package tmap_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int BANKS       = 16;
  localparam int STREAMS     = 8;
  localparam int ENTRIES     = 16;
  localparam int TONES       = 4096;
  localparam int SLOTS       = 16;
  localparam int SLOT_BITS   = 12;
  localparam int WORD_BITS   = SLOTS * SLOT_BITS;
  localparam int SRAM_BITS   = 256;
  localparam int SRAM_DEPTH  = 256;
  localparam int HALF_WORDS  = 128;
  localparam int FACTOR_BITS = 16;
  localparam int LEVEL_BITS  = 7;
  localparam int SAMPLE_BITS = 16;

  // ===========================================================================
  // RU size codes
  // ===========================================================================

  localparam logic [2:0] RU_26     = 3'd0;
  localparam logic [2:0] RU_52     = 3'd1;
  localparam logic [2:0] RU_106    = 3'd2;
  localparam logic [2:0] RU_242    = 3'd3;
  localparam logic [2:0] RU_484    = 3'd4;
  localparam logic [2:0] RU_996    = 3'd5;
  localparam logic [2:0] RU_2X996  = 3'd6;
  localparam logic [2:0] RU_4X996  = 3'd7;

  // tones kind, as sent with each tone descriptor
  localparam logic [1:0] KIND_ZERO  = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_PILOT = 2'd2;

  // ===========================================================================
  // Table entries
  // ===========================================================================

  // shadow entry, as software writes it
  typedef struct packed {
    logic        valid;
    logic        ldpc;
    logic [3:0]  mcs;
    logic [2:0]  nss_m1;
    logic [2:0]  size;
    logic [11:0] start;
    logic [11:0] scale;
  } entry_t;

  // working entry, with the fields formed when the table is loaded
  typedef struct packed {
    logic        valid;
    logic        ldpc;
    logic [3:0]  mcs;
    logic [2:0]  nss_m1;
    logic [2:0]  size;
    logic [11:0] start;
    logic [11:0] scale;
    logic [15:0] factor;
    logic [6:0]  base;
  } work_entry_t;

  // ===========================================================================
  // Constant tables
  // ===========================================================================

  // coded bits per tone and stream
  function automatic logic [3:0] bpscs(input logic [3:0] mcs);
    case (mcs)
      4'd0:          bpscs = 4'd1;
      4'd1, 4'd2:    bpscs = 4'd2;
      4'd3, 4'd4:    bpscs = 4'd4;
      4'd5, 4'd6,
      4'd7:          bpscs = 4'd6;
      4'd8, 4'd9:    bpscs = 4'd8;
      4'd10, 4'd11:  bpscs = 4'd10;
      default:       bpscs = 4'd12;
    endcase
  endfunction

  // stream parser block, s = max(1, N_BPSCS / 2)
  function automatic logic [2:0] parser_block(input logic [3:0] mcs);
    logic [3:0] bits;
    bits = bpscs(mcs);
    parser_block = (bits == 4'd1) ? 3'd1 : bits[3:1];
  endfunction

  // data tones of an RU, per 80 MHz subblock for 996 and up
  function automatic logic [9:0] data_tones(input logic [2:0] size);
    case (size)
      RU_26:   data_tones = 10'd24;
      RU_52:   data_tones = 10'd48;
      RU_106:  data_tones = 10'd102;
      RU_242:  data_tones = 10'd234;
      RU_484:  data_tones = 10'd468;
      default: data_tones = 10'd980;
    endcase
  endfunction

  // subblocks of an RU
  function automatic logic [2:0] subblocks(input logic [2:0] size);
    case (size)
      RU_2X996: subblocks = 3'd2;
      RU_4X996: subblocks = 3'd4;
      default:  subblocks = 3'd1;
    endcase
  endfunction

  // tones spanned by one subblock, DC nulls of a 996 included
  function automatic logic [10:0] span_tones(input logic [2:0] size);
    case (size)
      RU_26:   span_tones = 11'd26;
      RU_52:   span_tones = 11'd52;
      RU_106:  span_tones = 11'd106;
      RU_242:  span_tones = 11'd242;
      RU_484:  span_tones = 11'd484;
      default: span_tones = 11'd1001;
    endcase
  endfunction

  // LDPC tone mapper distance
  function automatic logic [4:0] ldpc_dtm(input logic [2:0] size);
    case (size)
      RU_26:   ldpc_dtm = 5'd1;
      RU_52:   ldpc_dtm = 5'd3;
      RU_106:  ldpc_dtm = 5'd6;
      RU_242:  ldpc_dtm = 5'd9;
      RU_484:  ldpc_dtm = 5'd12;
      default: ldpc_dtm = 5'd20;
    endcase
  endfunction

  // BCC interleaver columns
  function automatic logic [4:0] bcc_columns(input logic [2:0] size);
    case (size)
      RU_26:   bcc_columns = 5'd8;
      RU_52:   bcc_columns = 5'd16;
      RU_106:  bcc_columns = 5'd17;
      default: bcc_columns = 5'd26;
    endcase
  endfunction

  // BCC row groups, N_row / N_BPSCS
  function automatic logic [3:0] bcc_row_groups(input logic [2:0] size);
    case (size)
      RU_26:   bcc_row_groups = 4'd3;
      RU_52:   bcc_row_groups = 4'd3;
      RU_106:  bcc_row_groups = 4'd6;
      default: bcc_row_groups = 4'd9;
    endcase
  endfunction

  // BCC frequency rotation
  function automatic logic [5:0] bcc_rotation(input logic [2:0] size);
    case (size)
      RU_26:   bcc_rotation = 6'd2;
      RU_52:   bcc_rotation = 6'd11;
      RU_106:  bcc_rotation = 6'd29;
      default: bcc_rotation = 6'd58;
    endcase
  endfunction

  // rotation index J of stream iss, 0-based
  function automatic logic [1:0] bcc_stream_rotation(input logic [1:0] iss);
    case (iss)
      2'd0:    bcc_stream_rotation = 2'd0;
      2'd1:    bcc_stream_rotation = 2'd2;
      2'd2:    bcc_stream_rotation = 2'd1;
      default: bcc_stream_rotation = 2'd3;
    endcase
  endfunction

  // constellation normalisation, round(K_mod * 2^16)
  function automatic logic [16:0] kmod(input logic [3:0] mcs);
    case (bpscs(mcs))
      4'd1:    kmod = 17'd65536;
      4'd2:    kmod = 17'd46341;
      4'd4:    kmod = 17'd20724;
      4'd6:    kmod = 17'd10112;
      4'd8:    kmod = 17'd5026;
      4'd10:   kmod = 17'd2510;
      default: kmod = 17'd1254;
    endcase
  endfunction

  // words of one half taken by an RU region
  function automatic logic [7:0] region_words(input logic [2:0] size);
    case (size)
      RU_26:   region_words = 8'd2;
      RU_52:   region_words = 8'd3;
      RU_106:  region_words = 8'd7;
      RU_242:  region_words = 8'd15;
      RU_484:  region_words = 8'd30;
      RU_996:  region_words = 8'd62;
      default: region_words = 8'd123;
    endcase
  endfunction

endpackage
