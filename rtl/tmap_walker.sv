// =============================================================================
// tmap_walker.sv : tone walker and pair dispatcher
// =============================================================================

module tmap_walker
  import tmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  // symbol control
  input  logic                          rd_go,
  input  logic                          rd_parity,
  input  logic                          rd_zero,
  input  logic [2:0]                    rd_symbol_n,
  input  logic [6:0]                    rd_pilot_index,
  output logic                          rd_done,

  // working table copies, one per parity
  input  work_entry_t                   work_table [2][ENTRIES],

  // tone descriptors to the packer
  output logic                          tone_valid,
  output logic [3:0]                    tone_tag,
  output logic [11:0]                   tone_index,
  output logic [7:0]                    tone_mask,
  output logic [1:0]                    tone_kind,
  output logic                          tone_pilot_neg,
  output logic [11:0]                   tone_scale,
  output logic                          tone_last,
  input  logic                          tone_room,

  // addressed pairs to the window
  output logic [LANES-1:0]              pair_valid,
  output logic [LANES-1:0][3:0]         pair_bank,
  output logic [LANES-1:0][7:0]         pair_addr,
  output logic [LANES-1:0][3:0]         pair_slot,
  output logic [3:0]                    pair_tag,
  output logic [3:0]                    pair_mcs,
  output logic [FACTOR_BITS-1:0]        pair_factor,
  input  logic                          pair_room,
  input  logic                          pair_pending
);

  // register stages of tmap_lane_addr
  localparam int ADDRESS_STAGES = 4;

  // ===========================================================================
  // Symbol state
  // ===========================================================================

  logic        busy_q;
  logic        planning_q;
  logic        parity_q;
  logic        zero_q;
  logic [2:0]  symbol_n_q;
  logic [6:0]  pilot_index_q;
  logic [11:0] tone_q;

  logic        advance;
  logic        finished;
  logic        hold;
  logic [LANES-1:0] address_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q     <= 1'b0;
      planning_q <= 1'b0;
      rd_done    <= 1'b0;
    end else begin
      rd_done <= finished;
      if (rd_go && !busy_q) begin
        busy_q     <= 1'b1;
        planning_q <= 1'b1;
      end else begin
        if (finished) begin
          busy_q <= 1'b0;
        end
        if (advance && (tone_q == 12'(TONES - 1))) begin
          planning_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go && !busy_q) begin
      parity_q      <= rd_parity;
      zero_q        <= rd_zero;
      symbol_n_q    <= rd_symbol_n;
      pilot_index_q <= rd_pilot_index;
      tone_q        <= '0;
    end else if (advance && planning_q) begin
      tone_q <= tone_q + 12'd1;
    end
  end

  // ===========================================================================
  // Tone plan
  // ===========================================================================

  work_entry_t read_table [ENTRIES];

  logic        plan_hit;
  logic [3:0]  plan_entry;
  logic [1:0]  plan_kind;
  logic [9:0]  plan_data_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  plan_subblock;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        plan_pilot_neg;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_table[e] = work_table[parity_q][e];
    end
  end

  tmap_tone_plan u_plan (
    .clk         (clk),
    .enable      (advance),
    .tone        (tone_q),
    .entries     (read_table),
    .symbol_n    (symbol_n_q),
    .pilot_index (pilot_index_q),
    .hit         (plan_hit),
    .entry       (plan_entry),
    .kind        (plan_kind),
    .data_index  (plan_data_index),
    .subblock    (plan_subblock),
    .pilot_neg   (plan_pilot_neg)
  );

  // ===========================================================================
  // Stage 1: entry match, inside the tone plan
  // ===========================================================================

  logic        match_valid_q;
  logic [11:0] match_tone_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid_q <= 1'b0;
    end else if (advance) begin
      match_valid_q <= planning_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      match_tone_q <= tone_q;
    end
  end

  // ===========================================================================
  // Stage 2: plan registers
  // ===========================================================================

  logic        plan_valid_q;
  logic [11:0] plan_tone_q;
  logic        plan_hit_q;
  logic [3:0]  plan_entry_q;
  logic [1:0]  plan_kind_q;
  logic [9:0]  plan_index_q;
  logic        plan_odd_q;
  logic        plan_pilot_neg_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid_q <= 1'b0;
    end else if (advance) begin
      plan_valid_q <= match_valid_q;
    end
  end

  // a zero symbol ignores the table
  always_ff @(posedge clk) begin
    if (advance) begin
      plan_tone_q      <= match_tone_q;
      plan_hit_q       <= plan_hit && !zero_q;
      plan_entry_q     <= plan_entry;
      plan_kind_q      <= zero_q ? KIND_ZERO : plan_kind;
      plan_index_q     <= plan_data_index;
      plan_odd_q       <= plan_subblock[0];
      plan_pilot_neg_q <= plan_pilot_neg;
    end
  end

  // ===========================================================================
  // Stage 3: current tone with its entry
  // ===========================================================================

  logic        cur_valid_q;
  logic [11:0] cur_tone_q;
  logic        cur_hit_q;
  logic [1:0]  cur_kind_q;
  logic [9:0]  cur_index_q;
  logic        cur_odd_q;
  logic        cur_pilot_neg_q;
  logic        cur_ldpc_q;
  logic [3:0]  cur_mcs_q;
  logic [2:0]  cur_nss_m1_q;
  logic [2:0]  cur_size_q;
  logic [11:0] cur_scale_q;
  logic [FACTOR_BITS-1:0] cur_factor_q;
  logic [6:0]  cur_base_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid_q <= 1'b0;
    end else if (advance) begin
      cur_valid_q <= plan_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cur_tone_q      <= plan_tone_q;
      cur_hit_q       <= plan_hit_q;
      cur_kind_q      <= plan_kind_q;
      cur_index_q     <= plan_index_q;
      cur_odd_q       <= plan_odd_q;
      cur_pilot_neg_q <= plan_pilot_neg_q;
      cur_ldpc_q      <= read_table[plan_entry_q].ldpc;
      cur_mcs_q       <= read_table[plan_entry_q].mcs;
      cur_nss_m1_q    <= read_table[plan_entry_q].nss_m1;
      cur_size_q      <= read_table[plan_entry_q].size;
      cur_scale_q     <= read_table[plan_entry_q].scale;
      cur_factor_q    <= read_table[plan_entry_q].factor;
      cur_base_q      <= read_table[plan_entry_q].base;
    end
  end

  // ===========================================================================
  // Dispatch
  // ===========================================================================

  // A data tone sends its descriptor with its first group of LANES pairs and
  // keeps the stage for the later groups. tone_room is sampled in the cycle
  // that loads the descriptor register, so tone_valid follows the room it
  // used by one cycle. Every group waits while the window queue is full.
  logic [3:0]       stream_base_q;
  logic [3:0]       stream_count;
  logic [7:0]       stream_mask;
  logic             is_data;
  logic             first_group;
  logic             last_group;
  logic             dispatch;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][2:0] lane_stream;
  logic [LANES-1:0] address_valid;

  always_comb begin
    stream_count = {1'b0, cur_nss_m1_q} + 4'd1;
    stream_mask  = 8'hFF >> (3'd7 - cur_nss_m1_q);
    is_data      = cur_hit_q && (cur_kind_q == KIND_DATA);
    first_group  = stream_base_q == 4'd0;
    last_group   = !is_data || ((stream_base_q + 4'(LANES)) >= stream_count);
    hold         = (|address_valid) && !pair_room;
    dispatch     = cur_valid_q && !hold && (tone_room || !first_group);
    advance      = !cur_valid_q || (dispatch && last_group);
    for (int k = 0; k < LANES; k++) begin
      lane_valid[k]  = dispatch && is_data && ((stream_base_q + 4'(k)) < stream_count);
      lane_stream[k] = 3'(stream_base_q + 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_base_q <= '0;
    end else if (dispatch) begin
      stream_base_q <= last_group ? 4'd0 : stream_base_q + 4'(LANES);
    end
  end

  assign finished = busy_q && !planning_q && !match_valid_q && !plan_valid_q && !cur_valid_q
                 && !(|address_busy) && !pair_pending;

  // ===========================================================================
  // Tone descriptor
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= dispatch && first_group;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch && first_group) begin
      tone_tag       <= cur_tone_q[3:0];
      tone_index     <= cur_tone_q;
      tone_mask      <= (cur_hit_q && (cur_kind_q != KIND_ZERO)) ? stream_mask : 8'h00;
      tone_kind      <= cur_hit_q ? cur_kind_q : KIND_ZERO;
      tone_pilot_neg <= cur_hit_q && cur_pilot_neg_q;
      tone_scale     <= cur_scale_q;
      tone_last      <= &cur_tone_q;
    end
  end

  // ===========================================================================
  // Lane address generators
  // ===========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address

    logic       valid;
    logic [3:0] bank;
    logic [7:0] addr;
    logic [3:0] slot;
    logic       busy;

    tmap_lane_addr u_address (
      .clk          (clk),
      .rst          (rst),
      .enable       (!hold),
      .in_valid     (lane_valid[lane]),
      .ldpc         (cur_ldpc_q),
      .size         (cur_size_q),
      .base         (cur_base_q),
      .data_index   (cur_index_q),
      .odd_subblock (cur_odd_q),
      .stream       (lane_stream[lane]),
      .half         (cur_tone_q[11]),
      .parity       (parity_q),
      .out_valid    (valid),
      .out_bank     (bank),
      .out_addr     (addr),
      .out_slot     (slot),
      .busy         (busy)
    );

    assign address_valid[lane] = valid;
    assign address_busy[lane]  = busy;
    assign pair_valid[lane]    = valid;
    assign pair_bank[lane]     = bank;
    assign pair_addr[lane]     = addr;
    assign pair_slot[lane]     = slot;

  end

  // ===========================================================================
  // Tone fields beside the generators
  // ===========================================================================

  // Every pair of a group comes from one tone, so its tag, MCS and factor
  // travel once per group, delayed as the generators are.
  logic [ADDRESS_STAGES-1:0][3:0]             tag_q;
  logic [ADDRESS_STAGES-1:0][3:0]             mcs_q;
  logic [ADDRESS_STAGES-1:0][FACTOR_BITS-1:0] factor_q;

  always_ff @(posedge clk) begin
    if (!hold) begin
      tag_q[0]    <= cur_tone_q[3:0];
      mcs_q[0]    <= cur_mcs_q;
      factor_q[0] <= cur_factor_q;
      for (int s = 1; s < ADDRESS_STAGES; s++) begin
        tag_q[s]    <= tag_q[s-1];
        mcs_q[s]    <= mcs_q[s-1];
        factor_q[s] <= factor_q[s-1];
      end
    end
  end

  assign pair_tag    = tag_q[ADDRESS_STAGES-1];
  assign pair_mcs    = mcs_q[ADDRESS_STAGES-1];
  assign pair_factor = factor_q[ADDRESS_STAGES-1];

endmodule
