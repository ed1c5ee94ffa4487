// =============================================================================
// tmap_gather.sv : tone buffer word assembly for one bank
// =============================================================================

module tmap_gather
  import tmap_pkg::*;
(
  input  logic                 gather_clk,
  input  logic                 rst,

  input  logic                 tone_hit,
  input  logic [SLOT_BITS-1:0] tone_data,
  input  logic [6:0]           tone_word,
  input  logic [SLOTS-1:0]     tone_slot,
  input  logic                 tone_flush,
  input  logic                 tone_flush_all,
  input  logic                 tone_parity,
  input  logic                 tone_pending,

  output logic                 wr_req,
  output logic [7:0]           wr_addr,
  output logic [WORD_BITS-1:0] wr_data,
  input  logic                 wr_grant,
  output logic                 word_written,

  output logic                 enable_clock
);

  // ===========================================================================
  // Filling word
  // ===========================================================================

  logic                 fill_open;
  logic                 fill_closed;
  logic [6:0]           fill_word;
  logic                 fill_parity;
  logic [SLOT_BITS-1:0] fill_slot [SLOTS];
  logic [SLOT_BITS-1:0] fill_next [SLOTS];
  logic [6:0]           fill_word_next;
  logic                 fill_parity_next;
  logic                 close;
  logic                 full_free;
  logic                 move;

  assign close = (tone_hit && (tone_slot[SLOTS-1] || tone_flush)) ||
                 (tone_flush_all && fill_open && !fill_closed);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      fill_next[i] = (tone_hit && tone_slot[i]) ? tone_data : fill_slot[i];
    end
  end

  assign fill_word_next   = tone_hit ? tone_word : fill_word;
  assign fill_parity_next = tone_hit ? tone_parity : fill_parity;

  always_ff @(posedge gather_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      fill_slot[i] <= fill_next[i];
    end
    fill_word   <= fill_word_next;
    fill_parity <= fill_parity_next;
  end

  // ===========================================================================
  // Full word and write request
  // ===========================================================================

  // A closed filling word waits in place while the full word is refused its
  // bank. The parser's credit count keeps tones away from it meanwhile.
  assign full_free = !wr_req || wr_grant;
  assign move      = full_free && (fill_closed || close);

  always_ff @(posedge gather_clk) begin
    if (rst) begin
      fill_open   <= 1'b0;
      fill_closed <= 1'b0;
    end else if (move) begin
      fill_open   <= 1'b0;
      fill_closed <= 1'b0;
    end else if (close) begin
      fill_open   <= 1'b1;
      fill_closed <= 1'b1;
    end else if (tone_hit) begin
      fill_open <= 1'b1;
    end
  end

  always_ff @(posedge gather_clk) begin
    if (rst) begin
      wr_req <= 1'b0;
    end else if (move) begin
      wr_req <= 1'b1;
    end else if (wr_grant) begin
      wr_req <= 1'b0;
    end
  end

  always_ff @(posedge gather_clk) begin
    if (move) begin
      for (int i = 0; i < SLOTS; i++) begin
        wr_data[SLOT_BITS * i +: SLOT_BITS] <= fill_next[i];
      end
      wr_addr <= {fill_parity_next, fill_word_next};
    end
  end

  always_ff @(posedge gather_clk) begin
    if (rst) begin
      word_written <= 1'b0;
    end else begin
      word_written <= wr_req && wr_grant;
    end
  end

  // ===========================================================================
  // Clock enable
  // ===========================================================================

  assign enable_clock = rst || tone_pending || fill_open || wr_req || word_written;

endmodule
