// =============================================================================
// tmap_packer.sv : pilot and null insertion, beats in tone order
// =============================================================================

module tmap_packer
  import tmap_pkg::*;
#(
  parameter int LANES            = 4,
  parameter int DEPTH            = 16,
  parameter int DESCRIPTOR_DELAY = 2
) (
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
  output logic                              tone_room,

  input  logic [LANES-1:0]                  map_valid,
  input  logic [LANES-1:0][3:0]             map_tag,
  input  logic [LANES-1:0][2:0]             map_stream,
  input  logic [LANES-1:0][SAMPLE_BITS-1:0] map_i,
  input  logic [LANES-1:0][SAMPLE_BITS-1:0] map_q,

  output logic [255:0]                      m_axis_tdata,
  output logic [19:0]                       m_axis_tuser,
  output logic                              m_axis_tlast,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,

  output logic                              last_taken
);

  localparam int SLOT_INDEX  = $clog2(DEPTH);
  localparam int SAMPLE_PAIR = 2 * SAMPLE_BITS;
  localparam int PILOT_BITS  = SAMPLE_BITS - 2;

  // The walker sees tone_room one cycle late and may have DESCRIPTOR_DELAY
  // descriptors on the way, so room is withdrawn that many entries early.
  // Tags count tones modulo 16, and a buffer of DEPTH entries (8 or 16) uses
  // their low bits.
  localparam int ROOM_LIMIT  = DEPTH - 1 - DESCRIPTOR_DELAY;

  typedef struct packed {
    logic [11:0]           index;
    logic [STREAMS-1:0]    mask;
    logic [1:0]            kind;
    logic                  last;
    logic [PILOT_BITS-1:0] pilot;
  } descriptor_t;

  // ===========================================================================
  // Tone buffer
  // ===========================================================================

  logic [DEPTH-1:0]       filled;
  logic [STREAMS-1:0]     received    [DEPTH];
  descriptor_t            descriptor  [DEPTH];
  logic [SAMPLE_PAIR-1:0] sample      [DEPTH][STREAMS];

  logic [SLOT_INDEX-1:0]  head;
  logic [SLOT_INDEX-1:0]  issue;
  logic                   issue_load;
  logic                   release_head;
  logic [SLOT_INDEX-1:0]  tone_slot;
  logic [SLOT_INDEX-1:0]  map_slot    [LANES];

  assign tone_slot = tone_tag[SLOT_INDEX-1:0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      map_slot[l] = map_tag[l][SLOT_INDEX-1:0];
    end
  end

  // descriptor insert
  logic [PILOT_BITS-1:0]  pilot_value;

  assign pilot_value = tone_pilot_neg ? -PILOT_BITS'(tone_scale) : PILOT_BITS'(tone_scale);

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      descriptor[tone_slot].index <= tone_index;
      descriptor[tone_slot].mask  <= tone_mask;
      descriptor[tone_slot].kind  <= tone_kind;
      descriptor[tone_slot].last  <= tone_last;
      descriptor[tone_slot].pilot <= pilot_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      for (int t = 0; t < DEPTH; t++) begin
        if (tone_valid && (tone_slot == SLOT_INDEX'(t))) begin
          filled[t] <= 1'b1;
        end else if (release_head && (head == SLOT_INDEX'(t))) begin
          filled[t] <= 1'b0;
        end
      end
    end
  end

  // lane results
  always_ff @(posedge clk) begin
    for (int t = 0; t < DEPTH; t++) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (map_valid[l] && (map_slot[l] == SLOT_INDEX'(t)) && (map_stream[l] == 3'(s))) begin
            sample[t][s] <= {map_i[l], map_q[l]};
          end
        end
      end
    end
  end

  // A result may reach its entry before the descriptor does, so the arrival
  // bits are cleared when the entry leaves and not when it is filled.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < DEPTH; t++) begin
        received[t] <= '0;
      end
    end else begin
      for (int t = 0; t < DEPTH; t++) begin
        for (int s = 0; s < STREAMS; s++) begin
          logic arrived;
          arrived = 1'b0;
          for (int l = 0; l < LANES; l++) begin
            arrived = arrived || (map_valid[l] && (map_slot[l] == SLOT_INDEX'(t)) && (map_stream[l] == 3'(s)));
          end
          if (arrived) begin
            received[t][s] <= 1'b1;
          end else if (release_head && (head == SLOT_INDEX'(t))) begin
            received[t][s] <= 1'b0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Beat assembly
  // ===========================================================================

  descriptor_t            issue_descriptor;
  logic                   issue_complete;
  logic [255:0]           beat_data;

  assign issue_descriptor = descriptor[issue];
  assign issue_complete   = filled[issue]
                         && ((issue_descriptor.kind != KIND_DATA)
                          || ((received[issue] & issue_descriptor.mask) == issue_descriptor.mask));

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!issue_descriptor.mask[s]) begin
        beat_data[SAMPLE_PAIR*s +: SAMPLE_PAIR] = '0;
      end else if (issue_descriptor.kind == KIND_DATA) begin
        beat_data[SAMPLE_PAIR*s +: SAMPLE_PAIR] = sample[issue][s];
      end else if (issue_descriptor.kind == KIND_PILOT) begin
        beat_data[SAMPLE_PAIR*s +: SAMPLE_PAIR] = {issue_descriptor.pilot, 2'b00, SAMPLE_BITS'(0)};
      end else begin
        beat_data[SAMPLE_PAIR*s +: SAMPLE_PAIR] = '0;
      end
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // The port register must take the next beat in the cycle after a transfer,
  // so the raw tready reaches only its load enable and the issue pointer. An
  // issued entry is released one cycle later from a register, which keeps
  // tready away from the buffer state.
  logic output_load;

  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign issue_load  = output_load && issue_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= issue_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (issue_load) begin
      m_axis_tuser <= {issue_descriptor.mask, issue_descriptor.index};
      m_axis_tlast <= issue_descriptor.last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      m_axis_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue        <= '0;
      head         <= '0;
      release_head <= 1'b0;
    end else begin
      if (issue_load) begin
        issue <= issue + SLOT_INDEX'(1);
      end
      if (release_head) begin
        head <= head + SLOT_INDEX'(1);
      end
      release_head <= issue_load;
    end
  end

  // the end of a symbol for symbol control
  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  // ===========================================================================
  // Room for the walker
  // ===========================================================================

  logic [4:0] occupancy;
  logic [4:0] occupancy_next;

  assign occupancy_next = occupancy + {4'd0, tone_valid} - {4'd0, release_head};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      tone_room <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      tone_room <= occupancy_next <= 5'(ROOM_LIMIT);
    end
  end

endmodule
