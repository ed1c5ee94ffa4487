// =============================================================================
// tmap_parser_bcc.sv : BCC row-group transpose per stream
// =============================================================================

module tmap_parser_bcc (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [2:0]      block,
  input  logic [3:0]      bits,
  input  logic [4:0]      columns,
  input  logic            write,
  input  logic [3:0][3:0] chunk,
  input  logic            emit,
  output logic [2:0]      pending,
  output logic [3:0][7:0] tone,
  output logic [7:0]      index
);

  localparam int LANES   = 4;
  localparam int COLUMNS = 26;
  localparam int ROWS    = 8;

  // ===========================================================================
  // Storage and counters
  // ===========================================================================

  logic [ROWS-1:0] store [LANES][COLUMNS];

  logic [4:0] write_column;
  logic [2:0] write_row;
  logic [4:0] emit_column;
  logic [1:0] emit_phase;

  // ===========================================================================
  // Column decode of one row write
  // ===========================================================================

  // A row of s bits per stream can cross from one interleaver row into the
  // next when N_col is not a multiple of s. The part after the crossing lands
  // in columns 0 to 2 of the next row. The write column is also kept one-hot,
  // and the room left in the row with it, to keep this decode shallow.
  logic [COLUMNS-1:0] column_hot;
  logic [4:0]         room;
  logic [ROWS-1:0]    row_hot;
  logic [ROWS-1:0]    row_hot_next;
  logic               crosses;
  logic [2:0]         completed;
  logic [COLUMNS-1:0] column_used;
  logic [3:0]         chunk_bit [LANES][COLUMNS];
  logic [COLUMNS-1:0] in_row;
  logic [2:0]         wrapped;

  assign crosses = {2'b0, block} > room;

  always_comb begin
    completed = 3'd0;
    if ({1'b0, write_row} + 4'd1 == bits) begin
      completed = block;
    end else if ({1'b0, write_row} + 4'd2 == bits && crosses) begin
      completed = block - room[2:0];
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_used[c] = 5'(c) < columns;
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      in_row[c] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        chunk_bit[lane][c] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        if (c >= i && 3'(i) < block && column_hot[(c - i) % COLUMNS] && column_used[c]) begin
          in_row[c] = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            chunk_bit[lane][c][i] = 1'b1;
          end
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      wrapped[c] = crosses && {1'b0, room} + 6'(c) < {3'b0, block};
    end
  end

  // ===========================================================================
  // Row write
  // ===========================================================================

  logic [ROWS-1:0] write_enable [COLUMNS];
  logic            write_bit [LANES][COLUMNS];

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      write_enable[c] = in_row[c] ? row_hot : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        write_bit[lane][c] = |(chunk_bit[lane][c] & chunk[lane]);
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (wrapped[c]) begin
        write_enable[c] = row_hot_next;
        for (int lane = 0; lane < LANES; lane++) begin
          write_bit[lane][c] = chunk[lane][2'({1'b0, room} + 6'(c))];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (write && write_enable[c][r]) begin
            store[lane][c][r] <= write_bit[lane][c];
          end
        end
      end
    end
  end

  logic [5:0] column_sum;
  logic [4:0] column_next;
  logic [2:0] row_next;

  assign column_sum = {1'b0, write_column} + {3'b0, block};

  always_comb begin
    column_next = column_sum[4:0];
    row_next    = write_row;
    if (column_sum >= {1'b0, columns}) begin
      column_next = 5'(column_sum - {1'b0, columns});
      if ({1'b0, write_row} + 4'd1 == bits) begin
        row_next = 3'd0;
      end else begin
        row_next = write_row + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_column <= 5'd0;
      write_row    <= 3'd0;
      column_hot   <= COLUMNS'(1);
      row_hot      <= ROWS'(1);
      row_hot_next <= ROWS'(2);
      room         <= columns;
    end else if (write) begin
      write_column <= column_next;
      write_row    <= row_next;
      column_hot   <= COLUMNS'(1) << column_next;
      row_hot      <= ROWS'(1) << row_next;
      row_hot_next <= ROWS'(2) << row_next;
      room         <= columns - column_next;
    end
  end

  // ===========================================================================
  // Column emission
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending <= 3'd0;
    end else begin
      pending <= pending - {2'b0, emit} + (write ? completed : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      emit_column <= 5'd0;
      emit_phase  <= 2'd0;
      index       <= 8'd0;
    end else if (emit) begin
      index <= index + 8'd1;
      if (emit_column + 5'd1 == columns) begin
        emit_column <= 5'd0;
        emit_phase  <= 2'd0;
      end else begin
        emit_column <= emit_column + 5'd1;
        if ({1'b0, emit_phase} + 3'd1 == block) begin
          emit_phase <= 2'd0;
        end else begin
          emit_phase <= emit_phase + 2'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Second permutation
  // ===========================================================================

  // Bit p of each s-bit block takes first-permutation bit (p + c) mod s of
  // that block, which is the rotation by c mod s of the BCC interleaver.
  logic [ROWS-1:0] column_bits [LANES];
  logic [ROWS-1:0] bit_mask;

  assign bit_mask = 8'hFF >> (4'd8 - bits);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column_bits[lane] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (emit_column == 5'(c)) begin
          column_bits[lane] = store[lane][c];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tone[lane] = column_bits[lane];
      for (int s = 2; s <= 4; s++) begin
        if (block == 3'(s)) begin
          for (int p = 0; p < ROWS; p++) begin
            for (int r = 0; r < s; r++) begin
              if (emit_phase == 2'(r) && (p / s) * s + (p % s + r) % s < ROWS) begin
                tone[lane][p] = column_bits[lane][(p / s) * s + (p % s + r) % s];
              end
            end
          end
        end
      end
      tone[lane] = tone[lane] & bit_mask;
    end
  end

endmodule
