// =============================================================================
// tmap_table.sv : working table copies, load and checks
// =============================================================================

module tmap_table
  import tmap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  entry_t       shadow          [ENTRIES],
  input  logic [6:0]   shadow_pilot_z,
  input  logic         commit_req,
  output logic         commit_ack,

  input  logic         load_req,
  input  logic         load_parity,
  output logic         load_done,
  output logic         load_commit,

  output work_entry_t  work_table      [2][ENTRIES],
  output logic [6:0]   work_pilot_z    [2],
  output logic [1:0]   last_load,

  input  logic         error_mismatch,
  input  logic         error_underrun,
  input  logic         error_dropped,
  output logic [6:0]   error_flags,
  input  logic [6:0]   error_clear_req,
  output logic         error_clear_ack
);

  // ===========================================================================
  // Load sequence
  // ===========================================================================

  typedef enum logic [3:0] {
    LOAD_IDLE,
    FACTOR_READ,
    FACTOR_MULTIPLY,
    FACTOR_WRITE,
    OVERLAP_READ,
    OVERLAP_SCAN,
    OVERLAP_WRITE,
    REGION_READ,
    REGION_WRITE,
    LOAD_FINISH
  } load_state_t;

  localparam logic [7:0] HALF_LIMIT = 8'(HALF_WORDS);

  load_state_t  load_state;
  logic         copy;
  logic [3:0]   entry_index;
  logic [3:0]   other_index;
  logic         last_entry;
  logic         commit_pending;
  logic         refresh;
  logic         newest;
  logic         same;
  logic         committed;

  assign last_entry     = entry_index == 4'(ENTRIES - 1);
  assign commit_pending = commit_req && !commit_ack;
  assign refresh        = !same && (newest != load_parity);

  // STATUS[3:2]: both copies hold the last commit, and the copy that took it
  assign last_load      = {same && committed, newest};

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_req && commit_pending) begin
            load_state <= FACTOR_READ;
          end else if (load_req) begin
            load_state <= LOAD_FINISH;
          end
        end
        FACTOR_READ: begin
          load_state <= FACTOR_MULTIPLY;
        end
        FACTOR_MULTIPLY: begin
          load_state <= FACTOR_WRITE;
        end
        FACTOR_WRITE: begin
          load_state <= last_entry ? OVERLAP_READ : FACTOR_READ;
        end
        OVERLAP_READ: begin
          load_state <= (entry_index == 4'd0) ? OVERLAP_WRITE : OVERLAP_SCAN;
        end
        OVERLAP_SCAN: begin
          if (other_index + 4'd1 == entry_index) begin
            load_state <= OVERLAP_WRITE;
          end
        end
        OVERLAP_WRITE: begin
          load_state <= last_entry ? REGION_READ : OVERLAP_READ;
        end
        REGION_READ: begin
          load_state <= REGION_WRITE;
        end
        REGION_WRITE: begin
          load_state <= last_entry ? LOAD_FINISH : REGION_READ;
        end
        LOAD_FINISH: begin
          load_state <= LOAD_IDLE;
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_index <= '0;
      other_index <= '0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          entry_index <= '0;
        end
        FACTOR_WRITE, OVERLAP_WRITE, REGION_WRITE: begin
          entry_index <= entry_index + 4'd1;
        end
        OVERLAP_READ: begin
          other_index <= '0;
        end
        OVERLAP_SCAN: begin
          other_index <= other_index + 4'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Commit handshake and copy versions
  // ===========================================================================

  // The newest copy is tracked by a pointer and a flag rather than by version
  // numbers compared for equality, because numbers of a few bits alias when
  // several commits land in one parity.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack  <= 1'b0;
      copy        <= 1'b0;
      newest      <= 1'b0;
      same        <= 1'b1;
      committed   <= 1'b0;
      load_commit <= 1'b0;
    end else begin
      if (!commit_req) begin
        commit_ack <= 1'b0;
      end
      if ((load_state == LOAD_IDLE) && load_req) begin
        copy        <= load_parity;
        load_commit <= commit_pending;
        if (commit_pending) begin
          commit_ack <= 1'b1;
          committed  <= 1'b1;
          newest     <= load_parity;
          same       <= 1'b0;
        end else if (refresh) begin
          same <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
    end else begin
      load_done <= load_state == LOAD_FINISH;
    end
  end

  // ===========================================================================
  // Entry checks
  // ===========================================================================

  entry_t       current;
  logic         other_valid;
  logic [2:0]   other_size;
  logic [11:0]  other_start;
  logic [16:0]  normalisation;

  // low product bits only round
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]  product;
  logic [17:0]  rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]  span_end;
  logic [3:0]   band_end;
  logic         band_ok;
  logic         bcc_ok;
  logic [3:0]   current_mask;
  logic [3:0]   other_mask;
  logic [10:0]  current_last;
  logic [10:0]  other_last;
  logic         overlap;
  logic         overlap_hit;

  function automatic logic [3:0] subblock_mask(input logic [2:0] size, input logic [1:0] subblock);
    case (size)
      RU_2X996: subblock_mask = 4'b0011 << subblock;
      RU_4X996: subblock_mask = 4'b1111 << subblock;
      default:  subblock_mask = 4'b0001 << subblock;
    endcase
  endfunction

  assign other_valid = work_table[copy][other_index].valid;
  assign other_size  = work_table[copy][other_index].size;
  assign other_start = work_table[copy][other_index].start;

  always_ff @(posedge clk) begin
    if ((load_state == FACTOR_READ) || (load_state == OVERLAP_READ) || (load_state == REGION_READ)) begin
      current.valid  <= work_table[copy][entry_index].valid;
      current.ldpc   <= work_table[copy][entry_index].ldpc;
      current.mcs    <= work_table[copy][entry_index].mcs;
      current.nss_m1 <= work_table[copy][entry_index].nss_m1;
      current.size   <= work_table[copy][entry_index].size;
      current.start  <= work_table[copy][entry_index].start;
      current.scale  <= work_table[copy][entry_index].scale;
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == FACTOR_MULTIPLY) begin
      product <= current.scale * normalisation;
    end
  end

  assign normalisation = kmod(current.mcs);

  assign rounded = product[28:11] + 18'd1;

  // span inside one 80 MHz subblock and inside the band
  assign span_end = {1'b0, current.start[9:0]} + span_tones(current.size);
  assign band_end = {2'b0, current.start[11:10]} + {1'b0, subblocks(current.size)};
  assign band_ok  = (current.mcs <= 4'd13)
                 && (span_end <= 11'd1024)
                 && (band_end <= 4'd4)
                 && !((current.size == RU_2X996) && current.start[10]);

  assign bcc_ok = current.ldpc
               || ((current.size <= RU_242) && (current.nss_m1 <= 3'd3) && (current.mcs <= 4'd9));

  // Spans never leave their subblock once checked, so two entries overlap
  // when they share a subblock and their offsets in it intersect.
  assign current_mask = subblock_mask(current.size, current.start[11:10]);
  assign other_mask   = subblock_mask(other_size, other_start[11:10]);
  assign current_last = {1'b0, current.start[9:0]} + span_tones(current.size) - 11'd1;
  assign other_last   = {1'b0, other_start[9:0]} + span_tones(other_size) - 11'd1;
  assign overlap      = other_valid
                     && ((current_mask & other_mask) != 4'd0)
                     && ({1'b0, current.start[9:0]} <= other_last)
                     && ({1'b0, other_start[9:0]} <= current_last);

  always_ff @(posedge clk) begin
    if (load_state == OVERLAP_READ) begin
      overlap_hit <= 1'b0;
    end else if (load_state == OVERLAP_SCAN) begin
      overlap_hit <= overlap_hit || overlap;
    end
  end

  // ===========================================================================
  // Region bases
  // ===========================================================================

  logic [7:0] region_used [2];
  logic [7:0] region_size;
  logic [7:0] region_base;
  logic [8:0] region_end;
  logic       region_both;
  logic       region_half;

  assign region_size = region_words(current.size);
  assign region_both = current.size == RU_4X996;
  assign region_half = current.start[11];

  always_comb begin
    if (region_both) begin
      region_base = (region_used[0] > region_used[1]) ? region_used[0] : region_used[1];
    end else begin
      region_base = region_used[region_half];
    end
  end

  assign region_end = {1'b0, region_base} + {1'b0, region_size};

  always_ff @(posedge clk) begin
    if (load_state == OVERLAP_READ) begin
      region_used[0] <= '0;
      region_used[1] <= '0;
    end else if ((load_state == REGION_WRITE) && current.valid && (region_end <= {1'b0, HALF_LIMIT})) begin
      if (region_both || !region_half) begin
        region_used[0] <= region_end[7:0];
      end
      if (region_both || region_half) begin
        region_used[1] <= region_end[7:0];
      end
    end
  end

  // ===========================================================================
  // Working copies
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          work_table[p][e] <= '0;
        end
        work_pilot_z[p] <= '0;
      end
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_req && commit_pending) begin
            for (int e = 0; e < ENTRIES; e++) begin
              work_table[load_parity][e].valid  <= shadow[e].valid;
              work_table[load_parity][e].ldpc   <= shadow[e].ldpc;
              work_table[load_parity][e].mcs    <= shadow[e].mcs;
              work_table[load_parity][e].nss_m1 <= shadow[e].nss_m1;
              work_table[load_parity][e].size   <= shadow[e].size;
              work_table[load_parity][e].start  <= shadow[e].start;
              work_table[load_parity][e].scale  <= shadow[e].scale;
              work_table[load_parity][e].factor <= '0;
              work_table[load_parity][e].base   <= '0;
            end
            work_pilot_z[load_parity] <= shadow_pilot_z;
          end else if (load_req && refresh) begin
            work_table[load_parity]   <= work_table[!load_parity];
            work_pilot_z[load_parity] <= work_pilot_z[!load_parity];
          end
        end
        FACTOR_WRITE: begin
          work_table[copy][entry_index].factor <= rounded[16:1];
          work_table[copy][entry_index].valid  <= current.valid && band_ok && bcc_ok;
        end
        OVERLAP_WRITE: begin
          if (overlap_hit) begin
            work_table[copy][entry_index].valid <= 1'b0;
          end
        end
        REGION_WRITE: begin
          if (current.valid && (region_end <= {1'b0, HALF_LIMIT})) begin
            work_table[copy][entry_index].base <= region_base[6:0];
          end else begin
            work_table[copy][entry_index].valid <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Error flags
  // ===========================================================================

  logic [6:0] error_events;

  always_comb begin
    error_events    = '0;
    error_events[3] = error_mismatch;
    error_events[4] = error_underrun;
    error_events[5] = error_dropped;
    if (load_state == FACTOR_WRITE) begin
      error_events[0] = current.valid && !band_ok;
      error_events[2] = current.valid && band_ok && !bcc_ok;
    end
    if (load_state == OVERLAP_WRITE) begin
      error_events[1] = current.valid && overlap_hit;
    end
    if (load_state == REGION_WRITE) begin
      error_events[6] = current.valid && (region_end > {1'b0, HALF_LIMIT});
    end
  end

  // A clear takes effect once, on the first cycle of the request. An event in
  // that cycle is kept, so that no error is lost to a clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags     <= '0;
      error_clear_ack <= 1'b0;
    end else begin
      if ((error_clear_req != 7'd0) && !error_clear_ack) begin
        error_flags     <= (error_flags & ~error_clear_req) | error_events;
        error_clear_ack <= 1'b1;
      end else begin
        error_flags <= error_flags | error_events;
        if (error_clear_req == 7'd0) begin
          error_clear_ack <= 1'b0;
        end
      end
    end
  end

endmodule
