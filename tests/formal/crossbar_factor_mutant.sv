// =============================================================================
// crossbar_factor_mutant.sv : crossbar with lane 1 factor_q[5] set when idle
// =============================================================================

module tmap_crossbar_mutant
  import tmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                rst,
  input  logic [LANES-1:0]                    lane_clk,

  // SRAM read data, valid in the cycle after the read
  input  logic [BANKS-1:0][WORD_BITS-1:0]     bank_rdata,

  // accepted pairs from the window
  input  logic [LANES-1:0]                    read_valid,
  input  logic [LANES-1:0][3:0]               read_bank,
  input  logic [LANES-1:0][3:0]               read_tag,
  input  logic [LANES-1:0][3:0]               read_slot,
  input  logic [LANES-1:0][3:0]               read_mcs,
  input  logic [LANES-1:0][FACTOR_BITS-1:0]   read_factor,

  // stage 1 to the mappers
  output logic [LANES-1:0]                    stage1_valid,
  output logic [LANES-1:0][WORD_BITS-1:0]     stage1_word,
  output logic [LANES-1:0][3:0]               stage1_tag,
  output logic [LANES-1:0][2:0]               stage1_stream,
  output logic [LANES-1:0][3:0]               stage1_slot,
  output logic [LANES-1:0][3:0]               stage1_mcs,
  output logic [LANES-1:0][FACTOR_BITS-1:0]   stage1_factor,
  output logic [LANES-1:0]                    lane_busy
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic                   valid_q;
    logic [WORD_BITS-1:0]   word_q;
    logic [3:0]             tag_q;
    logic [2:0]             stream_q;
    logic [3:0]             slot_q;
    logic [3:0]             mcs_q;
    logic [FACTOR_BITS-1:0] factor_q;

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= read_valid[lane];
      end
    end

    // Read data is valid only in the cycle after the read, so the word is
    // taken on every accepted read and has no stall term.
    always_ff @(posedge lane_clk[lane]) begin
      if (read_valid[lane]) begin
        word_q   <= bank_rdata[read_bank[lane]];
        tag_q    <= read_tag[lane];
        stream_q <= read_bank[lane][2:0];
        slot_q   <= read_slot[lane];
        mcs_q    <= read_mcs[lane];
        factor_q <= read_factor[lane];
      end else if (lane == 1) begin
        // the mutant
        factor_q[5] <= 1'b1;
      end
    end

    assign stage1_valid[lane]  = valid_q;
    assign stage1_word[lane]   = word_q;
    assign stage1_tag[lane]    = tag_q;
    assign stage1_stream[lane] = stream_q;
    assign stage1_slot[lane]   = slot_q;
    assign stage1_mcs[lane]    = mcs_q;
    assign stage1_factor[lane] = factor_q;
    assign lane_busy[lane]     = valid_q;

  end

endmodule
