// =============================================================================
// tmap_window.sv : lane request window and grant loop
// =============================================================================

module tmap_window
  import tmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [LANES-1:0]                    lane_clk,

  // addressed pairs, one tone per group, valid lanes first
  input  logic [LANES-1:0]                    pair_valid,
  input  logic [LANES-1:0][3:0]               pair_bank,
  input  logic [LANES-1:0][7:0]               pair_addr,
  input  logic [LANES-1:0][3:0]               pair_slot,
  input  logic [3:0]                          pair_tag,
  input  logic [3:0]                          pair_mcs,
  input  logic [FACTOR_BITS-1:0]              pair_factor,
  output logic                                pair_room,
  output logic                                pair_pending,

  // request registers
  output logic [LANES-1:0]                    lane_req,
  output logic [LANES-1:0][3:0]               lane_bank,
  output logic [LANES-1:0][7:0]               lane_addr,

  // accepted pairs
  output logic [LANES-1:0]                    read_valid,
  output logic [LANES-1:0][3:0]               read_bank,
  output logic [LANES-1:0][3:0]               read_tag,
  output logic [LANES-1:0][3:0]               read_slot,
  output logic [LANES-1:0][3:0]               read_mcs,
  output logic [LANES-1:0][FACTOR_BITS-1:0]   read_factor,
  output logic [LANES-1:0]                    lane_busy
);

  typedef struct packed {
    logic [3:0]             bank;
    logic [7:0]             addr;
    logic [3:0]             slot;
    logic [3:0]             tag;
    logic [3:0]             mcs;
    logic [FACTOR_BITS-1:0] factor;
  } pair_t;

  // The queue holds two groups, so a full group can be taken in every cycle
  // in which the window takes one, with room judged before the pop.
  localparam int QUEUE_DEPTH = (LANES <= 2) ? 4 : (LANES <= 4) ? 8 : 16;
  localparam int QUEUE_BITS  = (LANES <= 2) ? 2 : (LANES <= 4) ? 3 : 4;
  localparam int COUNT_BITS  = QUEUE_BITS + 1;
  localparam int LANE_BITS   = 3;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic  [LANES-1:0]       window_valid_q;
  pair_t [LANES-1:0]       window_q;
  logic  [LANE_BITS-1:0]   window_count_q;

  pair_t [QUEUE_DEPTH-1:0] queue_q;
  logic  [QUEUE_BITS-1:0]  head_q;
  logic  [QUEUE_BITS-1:0]  tail_q;
  logic  [COUNT_BITS-1:0]  queue_count_q;
  logic                    room_q;

  // ===========================================================================
  // Grants and accepted run
  // ===========================================================================

  // A lane is accepted when every older lane is accepted and no older lane
  // requests its bank, which is the arbiters' rule taken over the leading run.
  // A lane behind a refused one may still win its bank at the arbiter. That
  // read is dropped and the pair retries, so no grant returns from the banks.
  logic [LANES-1:0] accepted;
  logic [LANES:0]   advance;
  logic [LANE_BITS-1:0] accepted_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      accepted[i] = window_valid_q[i];
      for (int j = 0; j < i; j++) begin
        if (window_q[j].bank == window_q[i].bank) begin
          accepted[i] = 1'b0;
        end
      end
      if (i > 0) begin
        accepted[i] = accepted[i] & accepted[i-1];
      end
    end
  end

  always_comb begin
    advance[0]     = ~accepted[0];
    advance[LANES] = accepted[LANES-1];
    for (int a = 1; a < LANES; a++) begin
      advance[a] = accepted[a-1] & ~accepted[a];
    end
    accepted_count = '0;
    for (int i = 0; i < LANES; i++) begin
      accepted_count = accepted_count + LANE_BITS'(accepted[i]);
    end
  end

  // ===========================================================================
  // Refill candidates
  // ===========================================================================

  // Candidate x is the x-th pair in order after the window's first lane,
  // taken from the window and then from the queue head. It depends on
  // registers only, so the grant loop sees one one-hot select after it.
  pair_t [LANES-1:0]   queue_head;
  logic  [LANES-1:0]   queue_head_valid;
  pair_t [2*LANES-1:0] candidate;
  logic  [2*LANES-1:0] candidate_valid;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      queue_head[k]       = queue_q[QUEUE_BITS'(head_q + QUEUE_BITS'(k))];
      queue_head_valid[k] = queue_count_q > COUNT_BITS'(k);
    end
  end

  always_comb begin
    for (int x = 0; x < 2*LANES; x++) begin
      candidate[x]       = queue_head[0];
      candidate_valid[x] = 1'b0;
      for (int m = 0; m <= LANES; m++) begin
        if (window_count_q == LANE_BITS'(m)) begin
          if (x < m) begin
            candidate[x]       = window_q[x];
            candidate_valid[x] = 1'b1;
          end else if (x - m < LANES) begin
            candidate[x]       = queue_head[x-m];
            candidate_valid[x] = queue_head_valid[x-m];
          end
        end
      end
    end
  end

  // ===========================================================================
  // Window shift
  // ===========================================================================

  pair_t [LANES-1:0] window_next;
  logic  [LANES-1:0] window_valid_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      window_next[i]       = '0;
      window_valid_next[i] = 1'b0;
      for (int a = 0; a <= LANES; a++) begin
        if (advance[a]) begin
          window_next[i]       = window_next[i] | candidate[i+a];
          window_valid_next[i] = window_valid_next[i] | candidate_valid[i+a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid_q <= '0;
    end else begin
      window_valid_q <= window_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= window_next;
  end

  // ===========================================================================
  // Queue
  // ===========================================================================

  logic [LANE_BITS-1:0]  remaining;
  logic [LANE_BITS-1:0]  wanted;
  logic [LANE_BITS-1:0]  popped;
  logic [LANE_BITS-1:0]  pushed;
  logic [COUNT_BITS-1:0] queue_count_next;
  pair_t [LANES-1:0]     incoming;

  always_comb begin
    remaining = window_count_q - accepted_count;
    wanted    = LANE_BITS'(LANES) - remaining;
    popped    = (COUNT_BITS'(wanted) > queue_count_q) ? LANE_BITS'(queue_count_q) : wanted;
    pushed    = '0;
    for (int k = 0; k < LANES; k++) begin
      pushed = pushed + LANE_BITS'(pair_valid[k] & room_q);
    end
    queue_count_next = queue_count_q - COUNT_BITS'(popped) + COUNT_BITS'(pushed);
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      incoming[k].bank   = pair_bank[k];
      incoming[k].addr   = pair_addr[k];
      incoming[k].slot   = pair_slot[k];
      incoming[k].tag    = pair_tag;
      incoming[k].mcs    = pair_mcs;
      incoming[k].factor = pair_factor;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count_q <= '0;
      head_q         <= '0;
      tail_q         <= '0;
      queue_count_q  <= '0;
      room_q         <= 1'b0;
    end else begin
      window_count_q <= remaining + popped;
      head_q         <= head_q + QUEUE_BITS'(popped);
      tail_q         <= tail_q + QUEUE_BITS'(pushed);
      queue_count_q  <= queue_count_next;
      room_q         <= queue_count_next <= COUNT_BITS'(QUEUE_DEPTH - LANES);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (room_q && pair_valid[k]) begin
        queue_q[QUEUE_BITS'(tail_q + QUEUE_BITS'(k))] <= incoming[k];
      end
    end
  end

  assign pair_room    = room_q;
  assign pair_pending = (|window_valid_q) | (queue_count_q != '0);

  // ===========================================================================
  // Request registers out
  // ===========================================================================

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_req[i]  = window_valid_q[i];
      lane_bank[i] = window_q[i].bank;
      lane_addr[i] = window_q[i].addr;
    end
  end

  // ===========================================================================
  // Accepted pairs, per lane clock
  // ===========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read

    logic                   valid_q;
    logic [3:0]             bank_q;
    logic [3:0]             tag_q;
    logic [3:0]             slot_q;
    logic [3:0]             mcs_q;
    logic [FACTOR_BITS-1:0] factor_q;

    always_ff @(posedge lane_clk[lane]) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= accepted[lane];
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      if (accepted[lane]) begin
        bank_q   <= window_q[lane].bank;
        tag_q    <= window_q[lane].tag;
        slot_q   <= window_q[lane].slot;
        mcs_q    <= window_q[lane].mcs;
        factor_q <= window_q[lane].factor;
      end
    end

    assign read_valid[lane]  = valid_q;
    assign read_bank[lane]   = bank_q;
    assign read_tag[lane]    = tag_q;
    assign read_slot[lane]   = slot_q;
    assign read_mcs[lane]    = mcs_q;
    assign read_factor[lane] = factor_q;
    assign lane_busy[lane]   = window_valid_q[lane] | valid_q;

  end

endmodule
