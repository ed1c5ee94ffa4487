// =============================================================================
// tmap_regs.sv : AXI4-Lite register file and table shadow
// =============================================================================

module tmap_regs
  import tmap_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // address bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output entry_t       shadow         [ENTRIES],
  output logic [6:0]   shadow_pilot_z,
  output logic         commit_req,
  input  logic         commit_ack,

  input  logic [6:0]   error_flags,
  output logic [6:0]   error_clear_req,
  input  logic         error_clear_ack,

  input  logic         core_in_reset,
  input  logic [1:0]   last_load,
  input  logic [15:0]  symbols_sent,
  input  logic [15:0]  write_stall,
  input  logic [15:0]  write_waiting
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h544D_0100;

  localparam logic [9:0]  WORD_ID       = 10'h000;
  localparam logic [9:0]  WORD_COMMIT   = 10'h001;
  localparam logic [9:0]  WORD_STATUS   = 10'h002;
  localparam logic [9:0]  WORD_ERROR    = 10'h003;
  localparam logic [9:0]  WORD_PILOT    = 10'h004;
  localparam logic [9:0]  WORD_WSTALL   = 10'h005;
  localparam logic [9:0]  WORD_WWAIT    = 10'h006;
  localparam logic [4:0]  ENTRY_BLOCK   = 5'b00010;

  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  // ===========================================================================
  // Core levels
  // ===========================================================================

  // The core-side levels that decide a handshake are taken through one
  // cfg_clk register, so that no core register reaches an AXI4-Lite output
  // or a ready decision in the same cycle. The clocks share one divider, so
  // a single register is enough. They have no reset, because they must
  // follow the core during a cfg reset as well.
  logic core_reset_q;
  logic commit_ack_q;
  logic error_clear_ack_q;

  always_ff @(posedge clk) begin
    core_reset_q      <= core_in_reset;
    commit_ack_q      <= commit_ack;
    error_clear_ack_q <= error_clear_ack;
  end

  logic commit_pending;

  assign commit_pending = commit_req || commit_ack_q;

  // ===========================================================================
  // Write channel
  // ===========================================================================

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    WRITE_CLEAR,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         write_ready_q;
  logic         write_valid_q;
  logic [9:0]   write_word;
  logic [3:0]   write_strobe;

  // reserved bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Writes to COMMIT and ERROR wait with the readies low while the core is
  // in reset or the previous handshake of their kind has not ended. A write
  // decided in the cycle in which the core reset begins is still accepted,
  // and its request waits for the end of the reset.
  logic         write_target_commit;
  logic         write_target_error;
  logic         write_allowed;
  logic         write_commit;
  logic         write_clear;
  logic         clear_done;

  assign write_target_commit = s_axil_awaddr[11:2] == WORD_COMMIT;
  assign write_target_error  = s_axil_awaddr[11:2] == WORD_ERROR;
  assign write_allowed       = !((write_target_commit || write_target_error) && core_reset_q)
                            && !(write_target_commit && commit_ack_q)
                            && !(write_target_error && error_clear_ack_q);

  assign write_commit = (write_word == WORD_COMMIT) && write_strobe[0] && write_data[0];
  assign write_clear  = (write_word == WORD_ERROR) && write_strobe[0] && (write_data[6:0] != 7'd0);
  assign clear_done   = error_clear_ack_q || core_reset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state   <= WRITE_IDLE;
      write_ready_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid && write_allowed) begin
            write_state   <= WRITE_ACCEPT;
            write_ready_q <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          write_state   <= WRITE_EXECUTE;
          write_ready_q <= 1'b0;
        end
        WRITE_EXECUTE: begin
          if (write_clear) begin
            write_state <= WRITE_CLEAR;
          end else begin
            write_state   <= WRITE_RESPOND;
            write_valid_q <= 1'b1;
          end
        end
        WRITE_CLEAR: begin
          if (clear_done) begin
            write_state   <= WRITE_RESPOND;
            write_valid_q <= 1'b1;
          end
        end
        WRITE_RESPOND: begin
          if (s_axil_bready) begin
            write_state   <= WRITE_IDLE;
            write_valid_q <= 1'b0;
          end
        end
        default: begin
          write_state   <= WRITE_IDLE;
          write_ready_q <= 1'b0;
          write_valid_q <= 1'b0;
        end
      endcase
    end
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready  = write_ready_q;
  assign s_axil_bvalid  = write_valid_q;

  always_ff @(posedge clk) begin
    if (write_ready_q) begin
      write_word   <= s_axil_awaddr[11:2];
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // ===========================================================================
  // Register writes
  // ===========================================================================

  logic       write_execute;
  logic       write_entry;
  logic [3:0] write_entry_index;
  logic       write_error;

  assign write_execute     = write_state == WRITE_EXECUTE;
  assign write_entry       = write_word[9:5] == ENTRY_BLOCK;
  assign write_entry_index = write_word[4:1];

  // Only a commit or a shadow write meets a pending commit and answers
  // SLVERR. Every other write answers OKAY, including those ignored.
  always_comb begin
    if (write_word == WORD_COMMIT) begin
      write_error = commit_pending && write_commit;
    end else if ((write_word == WORD_PILOT) || write_entry) begin
      write_error = commit_pending;
    end else begin
      write_error = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_execute) begin
      s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // shadow table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        shadow[e] <= '0;
      end
      shadow_pilot_z <= '0;
    end else if (write_execute && !commit_pending) begin
      if ((write_word == WORD_PILOT) && write_strobe[0]) begin
        shadow_pilot_z <= write_data[6:0];
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_entry && (write_entry_index == 4'(e)) && !write_word[0]) begin
          if (write_strobe[0]) begin
            shadow[e].start[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            shadow[e].start[11:8] <= write_data[11:8];
          end
          if (write_strobe[2]) begin
            shadow[e].size   <= write_data[18:16];
            shadow[e].nss_m1 <= write_data[22:20];
          end
          if (write_strobe[3]) begin
            shadow[e].mcs   <= write_data[27:24];
            shadow[e].ldpc  <= write_data[30];
            shadow[e].valid <= write_data[31];
          end
        end
        if (write_entry && (write_entry_index == 4'(e)) && write_word[0]) begin
          if (write_strobe[0]) begin
            shadow[e].scale[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            shadow[e].scale[11:8] <= write_data[11:8];
          end
        end
      end
    end
  end

  // commit handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req <= 1'b0;
    end else if (commit_req && commit_ack_q) begin
      commit_req <= 1'b0;
    end else if (write_execute && write_commit && !commit_pending) begin
      commit_req <= 1'b1;
    end
  end

  // error clear handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      error_clear_req <= '0;
    end else if ((write_state == WRITE_CLEAR) && clear_done) begin
      error_clear_req <= '0;
    end else if (write_execute && write_clear) begin
      error_clear_req <= write_data[6:0];
    end
  end

  // ===========================================================================
  // Read channel
  // ===========================================================================

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_FETCH,
    READ_RESPOND
  } read_state_t;

  read_state_t read_state;
  logic        read_ready_q;
  logic        read_valid_q;
  logic [9:0]  read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state   <= READ_IDLE;
      read_ready_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (s_axil_arvalid) begin
            read_state   <= READ_ACCEPT;
            read_ready_q <= 1'b1;
          end
        end
        READ_ACCEPT: begin
          read_state   <= READ_FETCH;
          read_ready_q <= 1'b0;
        end
        READ_FETCH: begin
          read_state   <= READ_RESPOND;
          read_valid_q <= 1'b1;
        end
        READ_RESPOND: begin
          if (s_axil_rready) begin
            read_state   <= READ_IDLE;
            read_valid_q <= 1'b0;
          end
        end
        default: begin
          read_state   <= READ_IDLE;
          read_ready_q <= 1'b0;
          read_valid_q <= 1'b0;
        end
      endcase
    end
  end

  assign s_axil_arready = read_ready_q;
  assign s_axil_rvalid  = read_valid_q;
  assign s_axil_rresp   = RESP_OKAY;

  always_ff @(posedge clk) begin
    if (read_ready_q) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  entry_t      read_entry;
  logic [31:0] read_value;

  assign read_entry = shadow[read_word[4:1]];

  always_comb begin
    read_value = '0;
    if (read_word[9:5] == ENTRY_BLOCK) begin
      if (!read_word[0]) begin
        read_value[31]    = read_entry.valid;
        read_value[30]    = read_entry.ldpc;
        read_value[27:24] = read_entry.mcs;
        read_value[22:20] = read_entry.nss_m1;
        read_value[18:16] = read_entry.size;
        read_value[11:0]  = read_entry.start;
      end else begin
        read_value[11:0]  = read_entry.scale;
      end
    end else begin
      case (read_word)
        WORD_ID: begin
          read_value = ID_VALUE;
        end
        WORD_STATUS: begin
          read_value[0]     = commit_pending;
          read_value[1]     = core_reset_q;
          read_value[3:2]   = last_load;
          read_value[31:16] = symbols_sent;
        end
        WORD_ERROR: begin
          read_value[6:0]   = error_flags;
        end
        WORD_PILOT: begin
          read_value[6:0]   = shadow_pilot_z;
        end
        WORD_WSTALL: begin
          read_value[15:0]  = write_stall;
        end
        WORD_WWAIT: begin
          read_value[15:0]  = write_waiting;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rdata <= '0;
    end else if (read_state == READ_FETCH) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
