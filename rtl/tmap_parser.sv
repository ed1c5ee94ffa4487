// =============================================================================
// tmap_parser.sv : stream and segment parser, tone write bus
// =============================================================================

module tmap_parser
  import tmap_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic [63:0]                       s_axis_tdata,
  input  logic [4:0]                        s_axis_tuser,
  input  logic                              s_axis_tlast,
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,

  output logic                              wr_open,
  input  logic                              wr_go,
  input  logic                              wr_parity,
  input  logic                              wr_drop,
  output logic                              wr_close,
  // verilator lint_off UNUSEDSIGNAL
  input  work_entry_t                       work_table [2][ENTRIES],
  // verilator lint_on UNUSEDSIGNAL
  output logic                              error_mismatch,

  output logic [BANKS-1:0]                  tone_bank,
  output logic [STREAMS-1:0][SLOT_BITS-1:0] tone_data,
  output logic [6:0]                        tone_word,
  output logic [SLOTS-1:0]                  tone_slot,
  output logic                              tone_flush,
  output logic                              tone_flush_all,
  output logic                              tone_parity,
  output logic [BANKS-1:0]                  tone_pending,
  input  logic [BANKS-1:0]                  word_written
);

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef enum logic [2:0] {
    HUNT,
    NEXT,
    WAIT_GO,
    USER_WAIT,
    SETUP_READ,
    SETUP_CONFIG,
    RUN,
    CLOSING
  } state_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  user;
    logic        first;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic       ldpc;
    logic [2:0] block;
    logic [3:0] bits;
    logic [7:0] lanes;
    logic [5:0] row_bits;
    logic [1:0] sub_last;
    logic [9:0] tone_last;
    logic [6:0] base;
    logic [1:0] start_high;
    logic [4:0] columns;
  } user_cfg_t;

  localparam int DEPTH    = 4;
  localparam int ROW_BITS = 48;
  localparam int CHUNK    = 6;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  beat_t      in_beat;
  logic       in_valid;
  logic       ready_q;
  logic [2:0] fifo_count;
  logic [2:0] committed;

  always_ff @(posedge clk) begin
    in_beat.data  <= s_axis_tdata;
    in_beat.user  <= s_axis_tuser[3:0];
    in_beat.first <= s_axis_tuser[4];
    in_beat.last  <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid && ready_q;
    end
  end

  // Ready ignores the pops of this cycle, so two beats can still land after
  // it falls: the one in the input register and the one now on the port.
  assign committed = fifo_count + {2'b0, in_valid} + {2'b0, s_axis_tvalid && ready_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= committed <= 3'(DEPTH - 1);
    end
  end

  assign s_axis_tready = ready_q;

  // ===========================================================================
  // Beat queue
  // ===========================================================================

  beat_t       fifo [DEPTH];
  logic        pop;
  logic [2:0]  write_slot;
  beat_t       head;
  logic [63:0] next_data;
  logic [3:0]  next_user;
  logic        next_first;
  logic        head_valid;
  logic        next_valid;

  assign write_slot = fifo_count - {2'b0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid && write_slot == 3'(i)) begin
        fifo[i] <= in_beat;
      end else if (pop && i < DEPTH - 1) begin
        fifo[i] <= fifo[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count + {2'b0, in_valid} - {2'b0, pop};
    end
  end

  assign head       = fifo[0];
  assign next_data  = fifo[1].data;
  assign next_user  = fifo[1].user;
  assign next_first = fifo[1].first;
  assign head_valid = fifo_count != 3'd0;
  assign next_valid = fifo_count >= 3'd2;

  // ===========================================================================
  // Symbol and user state
  // ===========================================================================

  state_t              state;
  logic                parity;
  logic                drop;
  logic [ENTRIES-1:0]  valid_mask;
  logic [ENTRIES-1:0]  closed;
  logic                first_user;
  logic                hunt_after;
  logic [3:0]          user;
  logic                entry_ldpc;
  logic [3:0]          entry_mcs;
  logic [2:0]          entry_nss_m1;
  logic [2:0]          entry_size;
  logic [1:0]          entry_start_high;
  logic [6:0]          entry_base;
  user_cfg_t           cfg;

  logic [5:0]          offset;
  logic                head_checked;
  logic                tail_pending;
  logic [9:0]          tone_count;
  logic                half_tone;
  logic [1:0]          sub;

  logic                row_valid;
  logic [ROW_BITS-1:0] row_data;
  logic                row_half;
  logic [1:0]          row_sub;
  logic [9:0]          row_tone;
  logic                row_round_last;

  logic                flush_request;
  logic [2:0]          bcc_pending;
  logic                pipeline_empty;

  // ===========================================================================
  // Row window
  // ===========================================================================

  logic [127:0]        beat_pair;
  logic [ROW_BITS-1:0] window;
  logic [6:0]          next_offset;
  logic                need_next;
  logic                row_last_now;
  logic                early_last;
  logic                next_ok;

  assign beat_pair    = {next_data, head.data};
  assign window       = ROW_BITS'(beat_pair >> offset);
  assign next_offset  = {1'b0, offset} + {1'b0, cfg.row_bits};
  assign need_next    = next_offset > 7'd64;
  assign row_last_now = tone_count == cfg.tone_last && half_tone && sub == cfg.sub_last;
  assign early_last   = head.last && (need_next || (next_offset == 7'd64 && !row_last_now));
  assign next_ok      = !next_first && next_user == user;

  // ===========================================================================
  // Sequencer decisions
  // ===========================================================================

  logic row_take;
  logic row_load;
  logic mismatch;
  logic abort;
  logic user_done;
  logic open_request;
  logic setup_start;
  logic tail_start;
  logic close_now;

  always_comb begin
    pop          = 1'b0;
    row_load     = 1'b0;
    mismatch     = 1'b0;
    abort        = 1'b0;
    user_done    = 1'b0;
    open_request = 1'b0;
    setup_start  = 1'b0;
    tail_start   = 1'b0;
    close_now    = 1'b0;

    case (state)
      HUNT: begin
        if (head_valid) begin
          if (head.first) begin
            open_request = 1'b1;
          end else begin
            pop = 1'b1;
          end
        end
      end

      NEXT: begin
        if (head_valid) begin
          if (head.first) begin
            open_request = 1'b1;
          end else begin
            pop      = 1'b1;
            mismatch = 1'b1;
          end
        end
      end

      // An abort restarts the BCC transpose, so it waits until the last
      // row of the user before has drained to the banks.
      USER_WAIT: begin
        if (head_valid && !row_valid && bcc_pending == 3'd0) begin
          if (head.first && !first_user) begin
            mismatch = 1'b1;
            abort    = 1'b1;
          end else if (!valid_mask[head.user] || closed[head.user]) begin
            mismatch = 1'b1;
            abort    = 1'b1;
            pop      = 1'b1;
          end else begin
            setup_start = 1'b1;
          end
        end
      end

      RUN: begin
        if (tail_pending) begin
          if (head_valid) begin
            pop = 1'b1;
            if (head.last) begin
              user_done = 1'b1;
            end else begin
              mismatch = 1'b1;
              abort    = 1'b1;
            end
          end
        end else if (head_valid) begin
          if (!head_checked && (head.first || head.user != user)) begin
            mismatch = 1'b1;
            abort    = 1'b1;
          end else if (early_last) begin
            mismatch = 1'b1;
            abort    = 1'b1;
            pop      = 1'b1;
          end else if (need_next && next_valid && !next_ok) begin
            mismatch = 1'b1;
            abort    = 1'b1;
            pop      = 1'b1;
          end else if ((!need_next || next_valid) && row_take) begin
            row_load = 1'b1;
            if (row_last_now) begin
              pop = 1'b1;
              if (need_next) begin
                tail_start = 1'b1;
              end else if (head.last) begin
                user_done = 1'b1;
              end else begin
                mismatch = 1'b1;
                abort    = 1'b1;
              end
            end else if (next_offset >= 7'd64) begin
              pop = 1'b1;
            end
          end
        end
      end

      CLOSING: begin
        close_now = pipeline_empty;
      end

      default: begin
      end
    endcase
  end

  // ===========================================================================
  // Sequencer state
  // ===========================================================================

  logic [ENTRIES-1:0] closed_next;
  logic [ENTRIES-1:0] table_valid;

  assign closed_next = closed | (ENTRIES'(1) << user);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      table_valid[e] = work_table[wr_parity][e].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= HUNT;
      hunt_after <= 1'b0;
      first_user <= 1'b0;
    end else begin
      case (state)
        HUNT, NEXT: begin
          if (open_request) begin
            state <= WAIT_GO;
          end else if (mismatch) begin
            state <= HUNT;
          end
        end

        WAIT_GO: begin
          if (wr_go) begin
            state      <= USER_WAIT;
            first_user <= 1'b1;
          end
        end

        USER_WAIT: begin
          if (abort) begin
            state      <= CLOSING;
            hunt_after <= 1'b1;
          end else if (setup_start) begin
            state      <= SETUP_READ;
            first_user <= 1'b0;
          end
        end

        SETUP_READ: begin
          state <= SETUP_CONFIG;
        end

        SETUP_CONFIG: begin
          state <= RUN;
        end

        RUN: begin
          if (abort) begin
            state      <= CLOSING;
            hunt_after <= 1'b1;
          end else if (user_done) begin
            if (closed_next == valid_mask) begin
              state      <= CLOSING;
              hunt_after <= 1'b0;
            end else begin
              state <= USER_WAIT;
            end
          end
        end

        CLOSING: begin
          if (close_now) begin
            state <= hunt_after ? HUNT : NEXT;
          end
        end

        default: begin
          state <= HUNT;
        end
      endcase
    end
  end

  // symbol grant
  always_ff @(posedge clk) begin
    if (state == WAIT_GO && wr_go) begin
      parity     <= wr_parity;
      drop       <= wr_drop;
      valid_mask <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
    end else if (state == WAIT_GO) begin
      closed <= '0;
    end else if (user_done) begin
      closed <= closed_next;
    end
  end

  // user setup
  always_ff @(posedge clk) begin
    if (setup_start) begin
      user <= head.user;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_READ) begin
      entry_ldpc       <= work_table[parity][user].ldpc;
      entry_mcs        <= work_table[parity][user].mcs;
      entry_nss_m1     <= work_table[parity][user].nss_m1;
      entry_size       <= work_table[parity][user].size;
      entry_start_high <= work_table[parity][user].start[11:10];
      entry_base       <= work_table[parity][user].base;
    end
  end

  logic [3:0] streams;
  logic [5:0] row_product;

  assign streams     = {1'b0, entry_nss_m1} + 4'd1;
  assign row_product = {2'b0, streams} * {3'b0, parser_block(entry_mcs)};

  always_ff @(posedge clk) begin
    if (state == SETUP_CONFIG) begin
      cfg.ldpc       <= entry_ldpc;
      cfg.block      <= parser_block(entry_mcs);
      cfg.bits       <= bpscs(entry_mcs);
      cfg.lanes      <= 8'hFF >> (3'd7 - entry_nss_m1);
      cfg.row_bits   <= row_product;
      cfg.sub_last   <= 2'(subblocks(entry_size) - 3'd1);
      cfg.tone_last  <= data_tones(entry_size) - 10'd1;
      cfg.base       <= entry_base;
      cfg.start_high <= entry_start_high;
      cfg.columns    <= bcc_columns(entry_size);
    end
  end

  // ===========================================================================
  // Row sequence
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (state == SETUP_CONFIG) begin
      offset       <= 6'd0;
      tone_count   <= 10'd0;
      half_tone    <= bpscs(entry_mcs) == 4'd1;
      sub          <= 2'd0;
    end else if (row_load) begin
      offset <= next_offset[5:0];
      if (sub == cfg.sub_last) begin
        sub <= 2'd0;
        if (half_tone) begin
          half_tone  <= cfg.bits == 4'd1;
          tone_count <= tone_count + 10'd1;
        end else begin
          half_tone <= 1'b1;
        end
      end else begin
        sub <= sub + 2'd1;
      end
    end
  end

  // The next beat was checked against the user when the window crossed into
  // it, so a pop at an exact beat end leaves the new head unchecked.
  always_ff @(posedge clk) begin
    if (setup_start) begin
      head_checked <= 1'b1;
    end else if (row_load && pop) begin
      head_checked <= need_next;
    end else if (state == RUN && head_valid && !head_checked) begin
      head_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      tail_pending <= 1'b0;
    end else if (tail_start) begin
      tail_pending <= 1'b1;
    end else if (user_done || abort) begin
      tail_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Row register
  // ===========================================================================

  logic row_done;
  logic row_hold;
  logic row_emit;
  logic row_bcc;
  logic ldpc_credit;
  logic ldpc_fire;
  logic bcc_credit;
  logic bcc_emit;
  logic bcc_write;
  logic bcc_room;

  assign row_hold  = row_valid && cfg.ldpc && !row_half;
  assign row_emit  = row_valid && cfg.ldpc && row_half;
  assign row_bcc   = row_valid && !cfg.ldpc;
  assign bcc_emit  = bcc_pending != 3'd0 && bcc_credit;
  assign bcc_room  = bcc_pending == 3'd0 || (bcc_pending == 3'd1 && bcc_emit);
  assign ldpc_fire = !drop && row_emit && ldpc_credit;
  assign bcc_write = !drop && row_bcc && bcc_room;
  assign row_done  = drop ? row_valid : (row_hold || ldpc_fire || bcc_write);
  assign row_take  = !row_valid || row_done;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (row_done) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_data       <= window;
      row_half       <= half_tone;
      row_sub        <= sub;
      row_tone       <= tone_count;
      row_round_last <= tone_count == cfg.tone_last;
    end
  end

  // ===========================================================================
  // Stream split
  // ===========================================================================

  // Each stream's s bits of the row go to a 6-bit chunk, zero above s.
  logic [CHUNK-1:0] chunk [STREAMS];

  always_comb begin
    for (int lane = 0; lane < STREAMS; lane++) begin
      chunk[lane] = '0;
      for (int s = 1; s <= CHUNK; s++) begin
        if (cfg.block == 3'(s)) begin
          for (int b = 0; b < s; b++) begin
            chunk[lane][b] = row_data[lane * s + b];
          end
        end
      end
    end
  end

  // ===========================================================================
  // LDPC tones
  // ===========================================================================

  logic [CHUNK-1:0]     held [4][STREAMS];
  logic [SLOT_BITS-1:0] ldpc_tone [STREAMS];

  always_ff @(posedge clk) begin
    if (!drop && row_hold) begin
      for (int lane = 0; lane < STREAMS; lane++) begin
        held[row_sub][lane] <= chunk[lane];
      end
    end
  end

  // first s bits from the held chunk, next s bits from this row
  always_comb begin
    for (int lane = 0; lane < STREAMS; lane++) begin
      ldpc_tone[lane] = '0;
      if (cfg.bits == 4'd1) begin
        ldpc_tone[lane][0] = chunk[lane][0];
      end else begin
        for (int s = 1; s <= CHUNK; s++) begin
          if (cfg.block == 3'(s)) begin
            for (int b = 0; b < s; b++) begin
              ldpc_tone[lane][b]     = held[row_sub][lane][b];
              ldpc_tone[lane][s + b] = chunk[lane][b];
            end
          end
        end
      end
    end
  end

  logic [10:0] ldpc_index;
  logic        ldpc_half;
  logic [6:0]  ldpc_word;
  logic        ldpc_flush;

  assign ldpc_index    = (cfg.sub_last != 2'd0) ? {row_tone, row_sub[0]} : {1'b0, row_tone};
  // upper bit of start[11:10] + j, the half of subblock j
  assign ldpc_half     = cfg.start_high[1] ^ row_sub[1] ^ (cfg.start_high[0] & row_sub[0]);
  assign ldpc_word     = cfg.base + ldpc_index[10:4];
  assign ldpc_flush    = row_round_last && (cfg.sub_last == 2'd0 || row_sub[0]);

  // ===========================================================================
  // BCC tones
  // ===========================================================================

  logic [3:0][3:0] bcc_chunk;
  logic [3:0][7:0] bcc_tone;
  logic [7:0]      bcc_index;
  logic [6:0]      bcc_word;
  logic            bcc_flush;
  logic            bcc_start;
  logic            bcc_setup;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bcc_chunk[lane] = chunk[lane][3:0];
    end
  end

  // The transpose takes N_col from cfg, which settles one cycle after setup.
  always_ff @(posedge clk) begin
    bcc_setup <= state == SETUP_CONFIG;
  end

  assign bcc_start = bcc_setup || abort;

  tmap_parser_bcc u_bcc (
    .clk     (clk),
    .rst     (rst),
    .start   (bcc_start),
    .block   (cfg.block),
    .bits    (cfg.bits),
    .columns (cfg.columns),
    .write   (bcc_write),
    .chunk   (bcc_chunk),
    .emit    (bcc_emit),
    .pending (bcc_pending),
    .tone    (bcc_tone),
    .index   (bcc_index)
  );

  assign bcc_word  = cfg.base + {3'b0, bcc_index[7:4]};
  assign bcc_flush = bcc_index == cfg.tone_last[7:0];

  // ===========================================================================
  // Tone bus, stage A
  // ===========================================================================

  logic [STREAMS-1:0]                a_valid_next;
  logic [STREAMS-1:0][SLOT_BITS-1:0] a_data_next;
  logic                              a_half_next;
  logic [6:0]                        a_word_next;
  logic [3:0]                        a_slot_next;
  logic                              a_flush_next;
  logic                              a_flush_all_next;
  logic                              closing_next;
  logic [BANKS-1:0]                  bank_tone_next;

  always_comb begin
    a_valid_next     = '0;
    a_flush_all_next = 1'b0;
    if (ldpc_fire) begin
      a_valid_next = cfg.lanes;
    end else if (bcc_emit) begin
      a_valid_next = cfg.lanes & 8'h0F;
    end else if (flush_request) begin
      a_flush_all_next = 1'b1;
    end
    for (int lane = 0; lane < STREAMS; lane++) begin
      if (ldpc_fire) begin
        a_data_next[lane] = ldpc_tone[lane];
      end else if (lane < 4) begin
        a_data_next[lane] = {4'b0, bcc_tone[lane % 4]};
      end else begin
        a_data_next[lane] = '0;
      end
    end
    a_half_next  = ldpc_fire ? ldpc_half : cfg.start_high[1];
    a_word_next  = ldpc_fire ? ldpc_word : bcc_word;
    a_slot_next  = ldpc_fire ? ldpc_index[3:0] : bcc_index[3:0];
    a_flush_next = ldpc_fire ? ldpc_flush : bcc_flush;
  end

  assign closing_next = a_slot_next == 4'd15 || a_flush_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_tone_next[b] = a_valid_next[b % STREAMS] && a_half_next == (b >= STREAMS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
    end else if (abort && !drop) begin
      flush_request <= 1'b1;
    end else if (a_flush_all_next) begin
      flush_request <= 1'b0;
    end
  end

  logic [STREAMS-1:0][SLOT_BITS-1:0] a_data;
  logic [6:0]                        a_word;
  logic [3:0]                        a_slot;
  logic                              a_flush;
  logic                              a_flush_all;
  logic [BANKS-1:0]                  a_bank;
  logic                              a_closing;
  logic [BANKS-1:0]                  a_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_flush_all <= 1'b0;
      a_bank      <= '0;
    end else begin
      a_flush_all <= a_flush_all_next;
      a_bank      <= bank_tone_next;
    end
  end

  always_ff @(posedge clk) begin
    a_data    <= a_data_next;
    a_word    <= a_word_next;
    a_slot    <= a_slot_next;
    a_flush   <= a_flush_next;
    a_closing <= closing_next;
  end

  assign a_pending = a_bank | {BANKS{a_flush_all}};

  // ===========================================================================
  // Word credits
  // ===========================================================================

  // Each bank holds at most two closed words, the waiting full word and a
  // closed filling word. A tone that opens a word is held back while its bank
  // has two, counting a close still in stage A. Grants come back late, which
  // only makes the count pessimistic.
  logic [1:0]       outstanding [BANKS];
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_close;
  logic [BANKS-1:0] bank_full;
  logic [BANKS-1:0] written_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_close[b] = (a_bank[b] && a_closing) || (a_flush_all && bank_open[b]);
      bank_full[b]  = outstanding[b][1] || (outstanding[b][0] && bank_close[b]);
    end
  end

  assign ldpc_credit = !(ldpc_index[3:0] == 4'd0 &&
                         (cfg.lanes & (ldpc_half ? bank_full[15:8] : bank_full[7:0])) != 8'd0);
  assign bcc_credit  = !(bcc_index[3:0] == 4'd0 &&
                         (cfg.lanes & (cfg.start_high[1] ? bank_full[15:8] : bank_full[7:0])) != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
    end else begin
      written_q <= word_written;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        outstanding[b] <= 2'd0;
        bank_open[b]   <= 1'b0;
      end else begin
        outstanding[b] <= outstanding[b] + {1'b0, bank_close[b]} - {1'b0, written_q[b]};
        if (a_bank[b]) begin
          bank_open[b] <= !a_closing;
        end else if (a_flush_all) begin
          bank_open[b] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Tone bus, stage B
  // ===========================================================================

  // The bank match and the slot are decoded here, so that the gathers at the
  // far end of the bus see them straight from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_bank      <= '0;
      tone_flush_all <= 1'b0;
    end else begin
      tone_bank      <= a_bank;
      tone_flush_all <= a_flush_all;
    end
  end

  always_ff @(posedge clk) begin
    tone_data  <= a_data;
    tone_word  <= a_word;
    tone_slot  <= SLOTS'(1) << a_slot;
    tone_flush <= a_flush;
  end

  // The parity is constant for a symbol and both stages drain before it
  // changes, so one register serves the bus.
  assign tone_parity  = parity;
  assign tone_pending = a_pending | tone_bank | {BANKS{tone_flush_all}};

  // ===========================================================================
  // Symbol handshake and status
  // ===========================================================================

  logic words_done;

  always_comb begin
    words_done = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (outstanding[b] != 2'd0) begin
        words_done = 1'b0;
      end
    end
  end

  assign pipeline_empty = !row_valid && bcc_pending == 3'd0 && !flush_request &&
                          a_bank == '0 && !a_flush_all && tone_bank == '0 && !tone_flush_all &&
                          words_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_open        <= 1'b0;
      wr_close       <= 1'b0;
      error_mismatch <= 1'b0;
    end else begin
      wr_open        <= open_request && (state == HUNT || state == NEXT);
      wr_close       <= close_now;
      error_mismatch <= mismatch;
    end
  end

endmodule
