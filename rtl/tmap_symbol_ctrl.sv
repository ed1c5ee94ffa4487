// =============================================================================
// tmap_symbol_ctrl.sv : parity ownership, strobes and symbol counters
// =============================================================================

module tmap_symbol_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        sym_strobe,

  input  logic        wr_open,
  output logic        wr_go,
  output logic        wr_parity,
  output logic        wr_drop,
  input  logic        wr_close,

  output logic        load_req,
  output logic        load_parity,
  input  logic        load_done,
  input  logic        load_commit,
  input  logic [6:0]  work_pilot_z [2],

  output logic        rd_go,
  output logic        rd_parity,
  output logic        rd_zero,
  output logic [2:0]  rd_symbol_n,
  output logic [6:0]  rd_pilot_index,
  input  logic        rd_done,
  input  logic        last_taken,

  output logic        error_underrun,
  output logic        error_dropped,
  output logic [15:0] symbols_sent
);

  // ===========================================================================
  // State
  // ===========================================================================

  typedef enum logic [1:0] {
    OWNER_FREE,
    OWNER_WRITING,
    OWNER_WRITTEN,
    OWNER_READING
  } owner_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_OPEN,
    WRITE_LOAD,
    WRITE_ACTIVE
  } write_state_t;

  localparam logic [7:0] DISCARD_MAX = 8'd255;

  owner_t      owner     [2];
  logic [1:0]  sequence_bit;
  logic [1:0]  consumed;
  logic [1:0]  fresh;
  logic [1:0]  write_next;
  logic [1:0]  read_next;
  logic [7:0]  discard;
  write_state_t      write_state;
  logic        read_busy;
  logic        read_data;
  logic        send_busy;
  logic        strobe_q;
  logic        strobe_held;
  logic [7:0]  drops;
  logic        load_waiting;
  logic [2:0]  next_symbol_n;
  logic [6:0]  next_pilot;

  // ===========================================================================
  // Next state
  // ===========================================================================

  // Events of one cycle are applied in a fixed order: read done, strobe,
  // write close, parity reservation and load done. A strobe thus sees a
  // symbol closed in the same cycle as not yet written, and the reservation
  // sees the discard count that includes this cycle's underrun.
  owner_t      owner_released [2];
  owner_t      owner_next [2];
  logic [1:0]  sequence_d;
  logic [1:0]  consumed_d;
  logic [1:0]  fresh_d;
  logic [1:0]  write_next_d;
  logic [1:0]  read_next_d;
  logic [7:0]  discard_d;
  write_state_t      write_state_d;
  logic        read_continues;
  logic        read_busy_d;
  logic        read_data_d;
  logic        send_busy_d;
  logic        strobe_held_d;
  logic [7:0]  drops_d;
  logic        load_waiting_d;
  logic [2:0]  next_symbol_n_d;
  logic [6:0]  next_pilot_d;

  logic        take_held;
  logic        take_new;
  logic        take;
  logic        read_parity_next;
  logic        skip_parity;
  logic        read_ready;
  logic        read_writing;
  logic        skip_ready;
  logic        skip_writing;
  logic        skip_fresh;
  logic        start;
  logic        start_zero;
  logic        start_fresh;
  logic [2:0]  start_symbol_n;
  logic [6:0]  start_pilot;
  logic [1:0]  skip_symbol;
  logic        held_drops;
  logic [8:0]  take_discard_step;
  logic [7:0]  take_discard;
  logic [1:0]  take_read_next;
  logic [2:0]  take_symbol_n;
  logic [6:0]  take_pilot;
  logic [6:0]  restart_pilot;
  logic        load_event;
  logic        dropped;
  logic        go;
  logic        go_drop;
  logic        reserve_parity;

  function automatic logic [6:0] pilot_step(input logic [6:0] index);
    pilot_step = (index >= 7'd126) ? 7'd0 : index + 7'd1;
  endfunction

  function automatic logic [6:0] pilot_base(input logic [6:0] offset);
    pilot_base = (offset == 7'd127) ? 7'd0 : offset;
  endfunction

  function automatic logic [6:0] pilot_add(input logic [6:0] index, input logic [6:0] step);
    logic [7:0] sum;
    sum = {1'b0, index} + {1'b0, step};
    pilot_add = (sum >= 8'd127) ? 7'(sum - 8'd127) : sum[6:0];
  endfunction

  function automatic logic [6:0] modulo_127(input logic [8:0] count);
    if (count >= 9'd254) begin
      modulo_127 = 7'(count - 9'd254);
    end else if (count >= 9'd127) begin
      modulo_127 = 7'(count - 9'd127);
    end else begin
      modulo_127 = count[6:0];
    end
  endfunction

  function automatic logic [7:0] discard_add(input logic [7:0] count, input logic [8:0] step);
    logic [9:0] sum;
    sum = {2'd0, count} + {1'd0, step};
    discard_add = (sum > 10'(DISCARD_MAX)) ? DISCARD_MAX : sum[7:0];
  endfunction

  // The symbol after the next one shares its parity with the symbol just
  // released, so its state is taken after the release.
  always_comb begin
    owner_released = owner;
    if (read_busy && rd_done && read_data) begin
      owner_released[rd_parity] = OWNER_FREE;
    end
  end

  // A symbol ends when the walker has made its last read and the port has
  // taken its last beat. The parity is released at the first of the two.
  assign read_continues = (read_busy && !rd_done) || (send_busy && !last_taken);
  assign take_held      = !read_continues && strobe_held;
  assign take_new       = !read_continues && !strobe_held && strobe_q;
  assign take           = take_held || take_new;

  assign read_parity_next         = read_next[0];
  assign read_ready     = (owner[read_parity_next] == OWNER_WRITTEN) && (sequence_bit[read_parity_next] == read_next[1]);
  assign read_writing   = (owner[read_parity_next] == OWNER_WRITING) && (sequence_bit[read_parity_next] == read_next[1]);

  assign skip_symbol    = read_next + 2'd1;
  assign skip_parity         = skip_symbol[0];
  assign skip_ready     = (owner_released[skip_parity] == OWNER_WRITTEN) && (sequence_bit[skip_parity] == skip_symbol[1]);
  assign skip_writing   = (owner_released[skip_parity] == OWNER_WRITING) && (sequence_bit[skip_parity] == skip_symbol[1]);

  assign skip_fresh     = (skip_ready || skip_writing) && fresh[skip_parity];

  // A symbol that loaded a commit restarts the numbering at its own strobe,
  // whether that strobe reads it, consumes it or drops it.
  assign start          = take;
  assign start_zero     = !read_ready;
  assign start_fresh    = (read_ready || read_writing) && fresh[read_parity_next];
  assign start_symbol_n = start_fresh ? 3'd0 : next_symbol_n;
  assign start_pilot    = start_fresh ? pilot_base(work_pilot_z[read_parity_next]) : next_pilot;

  // The state after a take comes from registers alone, so that the take,
  // which arrives late from the port, only selects it. Drops are only ever
  // counted behind a held strobe.
  assign held_drops        = drops != 8'd0;
  assign take_discard_step = {8'd0, !read_ready} + (held_drops ? {1'b0, drops} - {8'd0, skip_ready} : 9'd0);
  assign take_discard      = discard_add(discard, take_discard_step);
  assign take_read_next    = read_next + 2'd1 + drops[1:0];
  assign take_symbol_n     = (held_drops && skip_fresh) ? drops[2:0] : start_symbol_n + 3'd1 + drops[2:0];
  assign take_pilot        = (held_drops && skip_fresh)
                           ? pilot_add(pilot_base(work_pilot_z[skip_parity]), modulo_127({1'b0, drops}))
                           : pilot_add(start_pilot, modulo_127({1'b0, drops} + 9'd1));

  // A load that ends in the cycle of a take is finished in the next cycle,
  // when the discard count holds every symbol that the take consumed.
  assign load_event    = (write_state == WRITE_LOAD) && (load_done || load_waiting);
  assign restart_pilot = pilot_add(pilot_base(work_pilot_z[wr_parity]), modulo_127({1'b0, discard}));

  assign reserve_parity = write_next[0];

  always_comb begin
    owner_next      = owner_released;
    sequence_d      = sequence_bit;
    consumed_d      = consumed;
    fresh_d         = fresh;
    write_next_d    = write_next;
    read_next_d     = read_next;
    discard_d       = discard;
    write_state_d         = write_state;
    read_busy_d     = read_busy && !rd_done;
    read_data_d     = read_data;
    send_busy_d     = send_busy && !last_taken;
    strobe_held_d   = strobe_held;
    drops_d         = drops;
    load_waiting_d  = load_waiting;
    next_symbol_n_d = next_symbol_n;
    next_pilot_d    = next_pilot;
    dropped         = 1'b0;
    go              = 1'b0;
    go_drop         = 1'b0;

    // start the next symbol, or send a zero symbol and consume it
    if (take) begin
      if (read_ready) begin
        owner_next[read_parity_next] = OWNER_READING;
      end else if (read_writing) begin
        consumed_d[read_parity_next] = 1'b1;
      end
      if (read_ready || read_writing) begin
        fresh_d[read_parity_next] = 1'b0;
      end
      read_busy_d     = 1'b1;
      read_data_d     = read_ready;
      send_busy_d     = 1'b1;
      discard_d       = take_discard;
      read_next_d     = take_read_next;
      next_symbol_n_d = take_symbol_n;
      next_pilot_d    = take_pilot;
      strobe_held_d   = 1'b0;
      drops_d         = 8'd0;
    end

    // The strobes dropped during the hold consume the symbols right after the
    // held one, in the cycle in which it starts. Only the first of them can
    // have begun, because the second shares its parity with the held symbol.
    if (take && held_drops) begin
      if (skip_ready) begin
        owner_next[skip_parity] = OWNER_FREE;
      end else if (skip_writing) begin
        consumed_d[skip_parity] = 1'b1;
      end
      if (skip_ready || skip_writing) begin
        fresh_d[skip_parity] = 1'b0;
      end
    end

    // strobe while busy
    if (strobe_q && !take_new) begin
      if (!strobe_held_d) begin
        strobe_held_d = 1'b1;
      end else begin
        if (drops_d != DISCARD_MAX) begin
          drops_d = drops_d + 8'd1;
        end
        dropped = 1'b1;
      end
    end

    // close the symbol being written
    if ((write_state == WRITE_ACTIVE) && wr_close) begin
      if (consumed_d[wr_parity]) begin
        owner_next[wr_parity] = OWNER_FREE;
        consumed_d[wr_parity] = 1'b0;
        if (discard_d != 8'd0) begin
          discard_d = discard_d - 8'd1;
        end
      end else begin
        owner_next[wr_parity] = OWNER_WRITTEN;
      end
      write_next_d = write_next + 2'd1;
      write_state_d      = WRITE_IDLE;
    end

    // open and reserve a parity
    if ((write_state == WRITE_IDLE) && wr_open) begin
      write_state_d = WRITE_OPEN;
    end
    if ((write_state == WRITE_OPEN) && (owner_next[reserve_parity] == OWNER_FREE)) begin
      owner_next[reserve_parity] = OWNER_WRITING;
      sequence_d[reserve_parity] = write_next[1];
      consumed_d[reserve_parity] = discard_d != 8'd0;
      fresh_d[reserve_parity]    = 1'b0;
      write_state_d                    = WRITE_LOAD;
    end

    // A consumed symbol that loads a commit was the first of its PPDU. The
    // strobes since its own are the consumed symbols still to be discarded,
    // itself included, so the numbering restarts from that count.
    if (load_event && take) begin
      load_waiting_d = 1'b1;
    end
    if (load_event && !take) begin
      go                 = 1'b1;
      go_drop            = consumed[wr_parity];
      fresh_d[wr_parity] = load_commit && !consumed[wr_parity];
      if (load_commit && consumed[wr_parity]) begin
        next_symbol_n_d = discard[2:0];
        next_pilot_d    = restart_pilot;
      end
      load_waiting_d = 1'b0;
      write_state_d  = WRITE_ACTIVE;
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        owner[p] <= OWNER_FREE;
      end
      sequence_bit  <= '0;
      consumed      <= '0;
      fresh         <= '0;
      write_next    <= '0;
      read_next     <= '0;
      discard       <= '0;
      write_state         <= WRITE_IDLE;
      read_busy     <= 1'b0;
      read_data     <= 1'b0;
      send_busy     <= 1'b0;
      strobe_q      <= 1'b0;
      strobe_held   <= 1'b0;
      drops         <= '0;
      load_waiting  <= 1'b0;
      next_symbol_n <= '0;
      next_pilot    <= '0;
    end else begin
      owner         <= owner_next;
      sequence_bit  <= sequence_d;
      consumed      <= consumed_d;
      fresh         <= fresh_d;
      write_next    <= write_next_d;
      read_next     <= read_next_d;
      discard       <= discard_d;
      write_state         <= write_state_d;
      read_busy     <= read_busy_d;
      read_data     <= read_data_d;
      send_busy     <= send_busy_d;
      strobe_q      <= sym_strobe;
      strobe_held   <= strobe_held_d;
      drops         <= drops_d;
      load_waiting  <= load_waiting_d;
      next_symbol_n <= next_symbol_n_d;
      next_pilot    <= next_pilot_d;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_go          <= 1'b0;
      wr_parity      <= 1'b0;
      wr_drop        <= 1'b0;
      load_req       <= 1'b0;
      load_parity    <= 1'b0;
      rd_go          <= 1'b0;
      rd_parity      <= 1'b0;
      rd_zero        <= 1'b0;
      rd_symbol_n    <= '0;
      rd_pilot_index <= '0;
      error_underrun <= 1'b0;
      error_dropped  <= 1'b0;
      symbols_sent   <= '0;
    end else begin
      wr_go          <= go;
      error_underrun <= take && !read_ready;
      error_dropped  <= dropped;
      rd_go          <= start;
      load_req       <= (write_state == WRITE_OPEN) && (write_state_d == WRITE_LOAD);
      if ((write_state == WRITE_OPEN) && (write_state_d == WRITE_LOAD)) begin
        load_parity <= reserve_parity;
        wr_parity   <= reserve_parity;
      end
      if (go) begin
        wr_drop <= go_drop;
      end
      if (start) begin
        rd_parity      <= read_parity_next;
        rd_zero        <= start_zero;
        rd_symbol_n    <= start_symbol_n;
        rd_pilot_index <= start_pilot;
      end
      if (send_busy && last_taken) begin
        symbols_sent <= symbols_sent + 16'd1;
      end
    end
  end

endmodule
