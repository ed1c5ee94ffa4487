// =============================================================================
// crossbar_factor_miter.sv : lane pipeline against its factor_q[5] mutant
// =============================================================================

module crossbar_factor_miter
  import tmap_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [BANKS-1:0][WORD_BITS-1:0]   bank_rdata,
  input  logic [1:0]                        read_valid,
  input  logic [1:0][3:0]                   read_bank,
  input  logic [1:0][3:0]                   read_tag,
  input  logic [1:0][3:0]                   read_slot,
  input  logic [1:0][3:0]                   read_mcs,
  input  logic [1:0][FACTOR_BITS-1:0]       read_factor
);

  localparam int LANES = 2;

  // Every register of a lane is on its own gated lane clock, and both copies
  // share it. A cycle with the gate closed changes neither copy, so the
  // ungated clock covers every gating pattern.
  logic [LANES-1:0] lane_clk;

  assign lane_clk = {LANES{clk}};

  // ===========================================================================
  // Design as written
  // ===========================================================================

  logic [LANES-1:0]                  stage1_valid_a;
  logic [LANES-1:0][WORD_BITS-1:0]   stage1_word_a;
  logic [LANES-1:0][3:0]             stage1_tag_a;
  logic [LANES-1:0][2:0]             stage1_stream_a;
  logic [LANES-1:0][3:0]             stage1_slot_a;
  logic [LANES-1:0][3:0]             stage1_mcs_a;
  logic [LANES-1:0][FACTOR_BITS-1:0] stage1_factor_a;
  logic [LANES-1:0]                  crossbar_busy_a;
  logic [LANES-1:0]                  map_valid_a;
  logic [LANES-1:0][3:0]             map_tag_a;
  logic [LANES-1:0][2:0]             map_stream_a;
  logic [LANES-1:0][SAMPLE_BITS-1:0] map_i_a;
  logic [LANES-1:0][SAMPLE_BITS-1:0] map_q_a;
  logic [LANES-1:0]                  qam_busy_a;

  tmap_crossbar #(.LANES(LANES)) u_crossbar_a (
    .stage1_valid  (stage1_valid_a),
    .stage1_word   (stage1_word_a),
    .stage1_tag    (stage1_tag_a),
    .stage1_stream (stage1_stream_a),
    .stage1_slot   (stage1_slot_a),
    .stage1_mcs    (stage1_mcs_a),
    .stage1_factor (stage1_factor_a),
    .lane_busy     (crossbar_busy_a),
    .*
  );

  tmap_qam #(.LANES(LANES)) u_qam_a (
    .rst           (rst),
    .lane_clk      (lane_clk),
    .stage1_valid  (stage1_valid_a),
    .stage1_word   (stage1_word_a),
    .stage1_tag    (stage1_tag_a),
    .stage1_stream (stage1_stream_a),
    .stage1_slot   (stage1_slot_a),
    .stage1_mcs    (stage1_mcs_a),
    .stage1_factor (stage1_factor_a),
    .map_valid     (map_valid_a),
    .map_tag       (map_tag_a),
    .map_stream    (map_stream_a),
    .map_i         (map_i_a),
    .map_q         (map_q_a),
    .lane_busy     (qam_busy_a)
  );

  // ===========================================================================
  // Design with the mutant
  // ===========================================================================

  logic [LANES-1:0]                  stage1_valid_b;
  logic [LANES-1:0][WORD_BITS-1:0]   stage1_word_b;
  logic [LANES-1:0][3:0]             stage1_tag_b;
  logic [LANES-1:0][2:0]             stage1_stream_b;
  logic [LANES-1:0][3:0]             stage1_slot_b;
  logic [LANES-1:0][3:0]             stage1_mcs_b;
  logic [LANES-1:0][FACTOR_BITS-1:0] stage1_factor_b;
  logic [LANES-1:0]                  crossbar_busy_b;
  logic [LANES-1:0]                  map_valid_b;
  logic [LANES-1:0][3:0]             map_tag_b;
  logic [LANES-1:0][2:0]             map_stream_b;
  logic [LANES-1:0][SAMPLE_BITS-1:0] map_i_b;
  logic [LANES-1:0][SAMPLE_BITS-1:0] map_q_b;
  logic [LANES-1:0]                  qam_busy_b;

  tmap_crossbar_mutant #(.LANES(LANES)) u_crossbar_b (
    .stage1_valid  (stage1_valid_b),
    .stage1_word   (stage1_word_b),
    .stage1_tag    (stage1_tag_b),
    .stage1_stream (stage1_stream_b),
    .stage1_slot   (stage1_slot_b),
    .stage1_mcs    (stage1_mcs_b),
    .stage1_factor (stage1_factor_b),
    .lane_busy     (crossbar_busy_b),
    .*
  );

  tmap_qam #(.LANES(LANES)) u_qam_b (
    .rst           (rst),
    .lane_clk      (lane_clk),
    .stage1_valid  (stage1_valid_b),
    .stage1_word   (stage1_word_b),
    .stage1_tag    (stage1_tag_b),
    .stage1_stream (stage1_stream_b),
    .stage1_slot   (stage1_slot_b),
    .stage1_mcs    (stage1_mcs_b),
    .stage1_factor (stage1_factor_b),
    .map_valid     (map_valid_b),
    .map_tag       (map_tag_b),
    .map_stream    (map_stream_b),
    .map_i         (map_i_b),
    .map_q         (map_q_b),
    .lane_busy     (qam_busy_b)
  );

  // ===========================================================================
  // Start and property
  // ===========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // The packer stores map_i and map_q only in a cycle with map_valid, and the
  // lane clock gates see only the busy bits, so nothing else leaves a lane.
  always_comb begin
    if (started) begin
      assert (map_valid_a == map_valid_b);
      assert (crossbar_busy_a == crossbar_busy_b);
      assert (qam_busy_a == qam_busy_b);
      for (int lane = 0; lane < LANES; lane++) begin
        if (map_valid_a[lane]) begin
          assert (map_tag_a[lane] == map_tag_b[lane]);
          assert (map_stream_a[lane] == map_stream_b[lane]);
          assert (map_i_a[lane] == map_i_b[lane]);
          assert (map_q_a[lane] == map_q_b[lane]);
        end
      end
    end
  end

endmodule
