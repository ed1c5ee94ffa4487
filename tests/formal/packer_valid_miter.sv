// =============================================================================
// packer_valid_miter.sv : packer outputs against lane results when not valid
// =============================================================================

module packer_valid_miter
  import tmap_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              tone_valid,
  input  logic [3:0]                        tone_tag,
  input  logic [11:0]                       tone_index,
  input  logic [STREAMS-1:0]                tone_mask,
  input  logic [1:0]                        tone_kind,
  input  logic                              tone_pilot_neg,
  input  logic [11:0]                       tone_scale,
  input  logic                              tone_last,
  input  logic [1:0]                        map_valid,
  input  logic [1:0][3:0]                   map_tag_a,
  input  logic [1:0][2:0]                   map_stream_a,
  input  logic [1:0][SAMPLE_BITS-1:0]       map_i_a,
  input  logic [1:0][SAMPLE_BITS-1:0]       map_q_a,
  input  logic [1:0][3:0]                   map_tag_b,
  input  logic [1:0][2:0]                   map_stream_b,
  input  logic [1:0][SAMPLE_BITS-1:0]       map_i_b,
  input  logic [1:0][SAMPLE_BITS-1:0]       map_q_b,
  input  logic                              m_axis_tready
);

  localparam int LANES = 2;

  // Two packers see the same descriptors, valid bits and ready, and lane
  // results that are equal only where their valid bit is set.
  logic [255:0] tdata_a;
  logic [19:0]  tuser_a;
  logic         tlast_a;
  logic         tvalid_a;
  logic         room_a;
  logic [255:0] tdata_b;
  logic [19:0]  tuser_b;
  logic         tlast_b;
  logic         tvalid_b;
  logic         room_b;

  tmap_packer #(.LANES(LANES), .DEPTH(8)) u_packer_a (
    .tone_room     (room_a),
    .map_tag       (map_tag_a),
    .map_stream    (map_stream_a),
    .map_i         (map_i_a),
    .map_q         (map_q_a),
    .m_axis_tdata  (tdata_a),
    .m_axis_tuser  (tuser_a),
    .m_axis_tlast  (tlast_a),
    .m_axis_tvalid (tvalid_a),
    .*
  );

  tmap_packer #(.LANES(LANES), .DEPTH(8)) u_packer_b (
    .tone_room     (room_b),
    .map_tag       (map_tag_b),
    .map_stream    (map_stream_b),
    .map_i         (map_i_b),
    .map_q         (map_q_b),
    .m_axis_tdata  (tdata_b),
    .m_axis_tuser  (tuser_b),
    .m_axis_tlast  (tlast_b),
    .m_axis_tvalid (tvalid_b),
    .*
  );

  // ===========================================================================
  // Start, inputs and property
  // ===========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (map_valid[lane]) begin
        assume (map_tag_a[lane] == map_tag_b[lane]);
        assume (map_stream_a[lane] == map_stream_b[lane]);
        assume (map_i_a[lane] == map_i_b[lane]);
        assume (map_q_a[lane] == map_q_b[lane]);
      end
    end
  end

  // The port register holds its beat while tvalid is low, so the beat is
  // compared while tvalid is high.
  always_comb begin
    if (started) begin
      assert (tvalid_a == tvalid_b);
      assert (room_a == room_b);
      if (tvalid_a) begin
        assert (tdata_a == tdata_b);
        assert (tuser_a == tuser_b);
        assert (tlast_a == tlast_b);
      end
    end
  end

endmodule
