// =============================================================================
// tmap.sv : transmit bit-to-tone mapper, block top
// =============================================================================

module tmap
  import tmap_pkg::*;
#(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // coded bits
  input  logic [63:0]  s_axis_tdata,
  input  logic [4:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // symbol strobe
  input  logic         sym_strobe,

  // tones
  output logic [255:0] m_axis_tdata,
  output logic [19:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // control
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst;
  logic cfg_rst;

  tmap_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_sync    (core_rst)
  );

  tmap_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_sync    (cfg_rst)
  );


  // ===========================================================================
  // Control, cfg_clk
  // ===========================================================================

  entry_t      shadow [ENTRIES];
  logic [6:0]  shadow_pilot_z;
  logic        commit_req;
  logic        commit_ack;
  logic [6:0]  error_flags;
  logic [6:0]  error_clear_req;
  logic        error_clear_ack;
  logic [1:0]  last_load;
  logic [15:0] symbols_sent;
  logic [15:0] wstall_count;
  logic [BANKS-1:0] wr_req;
  logic [BANKS-1:0] write_waiting;

  tmap_regs u_regs (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .shadow          (shadow),
    .shadow_pilot_z  (shadow_pilot_z),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .error_flags     (error_flags),
    .error_clear_req (error_clear_req),
    .error_clear_ack (error_clear_ack),
    .core_in_reset   (core_rst),
    .last_load       (last_load),
    .symbols_sent    (symbols_sent),
    .write_stall     (wstall_count),
    .write_waiting   (write_waiting)
  );

  // ===========================================================================
  // Table and symbol control
  // ===========================================================================

  work_entry_t work_table [2][ENTRIES];
  logic [6:0]  work_pilot_z [2];
  logic        load_req;
  logic        load_parity;
  logic        load_done;
  logic        load_commit;

  logic        wr_open;
  logic        wr_go;
  logic        wr_parity;
  logic        wr_drop;
  logic        wr_close;
  logic        error_mismatch;

  logic        rd_go;
  logic        rd_parity;
  logic        rd_zero;
  logic [2:0]  rd_symbol_n;
  logic [6:0]  rd_pilot_index;
  logic        rd_done;
  logic        last_taken;
  logic        error_underrun;
  logic        error_dropped;

  tmap_table u_table (
    .clk             (core_clk),
    .rst             (core_rst),
    .shadow          (shadow),
    .shadow_pilot_z  (shadow_pilot_z),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .load_req        (load_req),
    .load_parity     (load_parity),
    .load_done       (load_done),
    .load_commit     (load_commit),
    .work_table      (work_table),
    .work_pilot_z    (work_pilot_z),
    .last_load       (last_load),
    .error_mismatch  (error_mismatch),
    .error_underrun  (error_underrun),
    .error_dropped   (error_dropped),
    .error_flags     (error_flags),
    .error_clear_req (error_clear_req),
    .error_clear_ack (error_clear_ack)
  );

  tmap_symbol_ctrl u_symbol_ctrl (
    .clk            (core_clk),
    .rst            (core_rst),
    .sym_strobe     (sym_strobe),
    .wr_open        (wr_open),
    .wr_go          (wr_go),
    .wr_parity      (wr_parity),
    .wr_drop        (wr_drop),
    .wr_close       (wr_close),
    .load_req       (load_req),
    .load_parity    (load_parity),
    .load_done      (load_done),
    .load_commit    (load_commit),
    .work_pilot_z   (work_pilot_z),
    .rd_go          (rd_go),
    .rd_parity      (rd_parity),
    .rd_zero        (rd_zero),
    .rd_symbol_n    (rd_symbol_n),
    .rd_pilot_index (rd_pilot_index),
    .rd_done        (rd_done),
    .last_taken     (last_taken),
    .error_underrun (error_underrun),
    .error_dropped  (error_dropped),
    .symbols_sent   (symbols_sent)
  );

  // ===========================================================================
  // Write side
  // ===========================================================================

  logic [BANKS-1:0]                 tone_bank;
  logic [STREAMS-1:0][SLOT_BITS-1:0] tone_data;
  logic [6:0]                       tone_word;
  logic [SLOTS-1:0]                 tone_slot;
  logic                             tone_flush;
  logic                             tone_flush_all;
  logic                             tone_parity;
  logic [BANKS-1:0]                 tone_pending;
  logic [BANKS-1:0]                 word_written;

  tmap_parser u_parser (
    .clk            (core_clk),
    .rst            (core_rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .wr_open        (wr_open),
    .wr_go          (wr_go),
    .wr_parity      (wr_parity),
    .wr_drop        (wr_drop),
    .wr_close       (wr_close),
    .work_table     (work_table),
    .error_mismatch (error_mismatch),
    .tone_bank      (tone_bank),
    .tone_data      (tone_data),
    .tone_word      (tone_word),
    .tone_slot      (tone_slot),
    .tone_flush     (tone_flush),
    .tone_flush_all (tone_flush_all),
    .tone_parity    (tone_parity),
    .tone_pending   (tone_pending),
    .word_written   (word_written)
  );

  // ===========================================================================
  // Hub: walker, window and shared leaf
  // ===========================================================================

  logic                           tone_valid;
  logic [3:0]                     tone_tag;
  logic [11:0]                    tone_index;
  logic [7:0]                     tone_mask;
  logic [1:0]                     tone_kind;
  logic                           tone_pilot_neg;
  logic [11:0]                    tone_scale;
  logic                           tone_last;
  logic                           tone_room;

  logic [LANES-1:0]               pair_valid;
  logic [LANES-1:0][3:0]          pair_bank;
  logic [LANES-1:0][7:0]          pair_addr;
  logic [LANES-1:0][3:0]          pair_slot;
  logic [3:0]                     pair_tag;
  logic [3:0]                     pair_mcs;
  logic [FACTOR_BITS-1:0]         pair_factor;
  logic                           pair_room;
  logic                           pair_pending;

  logic [LANES-1:0]               lane_req;
  logic [LANES-1:0][3:0]          lane_bank;
  logic [LANES-1:0][7:0]          lane_addr;

  logic [LANES-1:0]               read_valid;
  logic [LANES-1:0][3:0]          read_bank;
  logic [LANES-1:0][3:0]          read_tag;
  logic [LANES-1:0][3:0]          read_slot;
  logic [LANES-1:0][3:0]          read_mcs;
  logic [LANES-1:0][FACTOR_BITS-1:0] read_factor;

  logic [LANES-1:0]               lane_clk;
  logic [LANES-1:0]               window_busy;
  logic [LANES-1:0]               crossbar_busy;
  logic [LANES-1:0]               qam_busy;


  tmap_walker #(.LANES(LANES)) u_walker (
    .clk            (core_clk),
    .rst            (core_rst),
    .rd_go          (rd_go),
    .rd_parity      (rd_parity),
    .rd_zero        (rd_zero),
    .rd_symbol_n    (rd_symbol_n),
    .rd_pilot_index (rd_pilot_index),
    .rd_done        (rd_done),
    .work_table     (work_table),
    .tone_valid     (tone_valid),
    .tone_tag       (tone_tag),
    .tone_index     (tone_index),
    .tone_mask      (tone_mask),
    .tone_kind      (tone_kind),
    .tone_pilot_neg (tone_pilot_neg),
    .tone_scale     (tone_scale),
    .tone_last      (tone_last),
    .tone_room      (tone_room),
    .pair_valid     (pair_valid),
    .pair_bank      (pair_bank),
    .pair_addr      (pair_addr),
    .pair_slot      (pair_slot),
    .pair_tag       (pair_tag),
    .pair_mcs       (pair_mcs),
    .pair_factor    (pair_factor),
    .pair_room      (pair_room),
    .pair_pending   (pair_pending)
  );

  tmap_window #(.LANES(LANES)) u_window (
    .clk          (core_clk),
    .rst          (core_rst),
    .lane_clk     (lane_clk),
    .pair_valid   (pair_valid),
    .pair_bank    (pair_bank),
    .pair_addr    (pair_addr),
    .pair_slot    (pair_slot),
    .pair_tag     (pair_tag),
    .pair_mcs     (pair_mcs),
    .pair_factor  (pair_factor),
    .pair_room    (pair_room),
    .pair_pending (pair_pending),
    .lane_req     (lane_req),
    .lane_bank    (lane_bank),
    .lane_addr    (lane_addr),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_tag     (read_tag),
    .read_slot    (read_slot),
    .read_mcs     (read_mcs),
    .read_factor  (read_factor),
    .lane_busy    (window_busy)
  );

  tmap_write_stall #(.LANES(LANES)) u_write_stall (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .wr_req        (wr_req),
    .lane_req      (lane_req),
    .lane_bank     (lane_bank),
    .write_waiting (write_waiting),
    .wstall_count  (wstall_count)
  );

  // ===========================================================================
  // Banks: gather, arbiter and SRAM
  // ===========================================================================

  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                 gather_clk;
    logic                 gather_enable;
    logic [7:0]           wr_addr;
    logic [WORD_BITS-1:0] wr_data;
    logic                 wr_grant;
    logic                 ram_ce;
    logic                 ram_we;
    logic [7:0]           ram_addr;
    logic [WORD_BITS-1:0] ram_wdata;
    logic                 ram_enable;

    tmap_clock_gate u_gather_gate (
      .clk         (core_clk),
      .enable      (gather_enable),
      .test_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    tmap_gather u_gather (
      .gather_clk     (gather_clk),
      .rst            (core_rst),
      .tone_hit       (tone_bank[bank]),
      .tone_data      (tone_data[bank % STREAMS]),
      .tone_word      (tone_word),
      .tone_slot      (tone_slot),
      .tone_flush     (tone_flush),
      .tone_flush_all (tone_flush_all),
      .tone_parity    (tone_parity),
      .tone_pending   (tone_pending[bank]),
      .wr_req         (wr_req[bank]),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .wr_grant       (wr_grant),
      .word_written   (word_written[bank]),
      .enable_clock   (gather_enable)
    );

    tmap_arbiter #(.LANES(LANES), .BANK(bank)) u_arbiter (
      .rst          (core_rst),
      .lane_req     (lane_req),
      .lane_bank    (lane_bank),
      .lane_addr    (lane_addr),
      .wr_req       (wr_req[bank]),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .wr_grant     (wr_grant),
      .ce           (ram_ce),
      .we           (ram_we),
      .addr         (ram_addr),
      .wdata        (ram_wdata),
      .enable_clock (ram_enable)
    );

    tmap_sram u_sram (
      .clk          (core_clk),
      .enable_clock (ram_enable),
      .test_enable  (scan_en),
      .ce           (ram_ce),
      .we           (ram_we),
      .addr         (ram_addr),
      .wdata        (ram_wdata),
      .rdata        (bank_rdata[bank])
    );
  end

  // ===========================================================================
  // Read lanes
  // ===========================================================================

  logic [LANES-1:0]                  stage1_valid;
  logic [LANES-1:0][WORD_BITS-1:0]   stage1_word;
  logic [LANES-1:0][3:0]             stage1_tag;
  logic [LANES-1:0][2:0]             stage1_stream;
  logic [LANES-1:0][3:0]             stage1_slot;
  logic [LANES-1:0][3:0]             stage1_mcs;
  logic [LANES-1:0][FACTOR_BITS-1:0] stage1_factor;

  logic [LANES-1:0]                  map_valid;
  logic [LANES-1:0][3:0]             map_tag;
  logic [LANES-1:0][2:0]             map_stream;
  logic [LANES-1:0][SAMPLE_BITS-1:0] map_i;
  logic [LANES-1:0][SAMPLE_BITS-1:0] map_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_enable;

    assign lane_enable = window_busy[lane] | crossbar_busy[lane] | qam_busy[lane] | core_rst;

    tmap_clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  tmap_crossbar #(.LANES(LANES)) u_crossbar (
    .rst           (core_rst),
    .lane_clk      (lane_clk),
    .bank_rdata    (bank_rdata),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_tag      (read_tag),
    .read_slot     (read_slot),
    .read_mcs      (read_mcs),
    .read_factor   (read_factor),
    .stage1_valid  (stage1_valid),
    .stage1_word   (stage1_word),
    .stage1_tag    (stage1_tag),
    .stage1_stream (stage1_stream),
    .stage1_slot   (stage1_slot),
    .stage1_mcs    (stage1_mcs),
    .stage1_factor (stage1_factor),
    .lane_busy     (crossbar_busy)
  );

  tmap_qam #(.LANES(LANES)) u_qam (
    .rst           (core_rst),
    .lane_clk      (lane_clk),
    .stage1_valid  (stage1_valid),
    .stage1_word   (stage1_word),
    .stage1_tag    (stage1_tag),
    .stage1_stream (stage1_stream),
    .stage1_slot   (stage1_slot),
    .stage1_mcs    (stage1_mcs),
    .stage1_factor (stage1_factor),
    .map_valid     (map_valid),
    .map_tag       (map_tag),
    .map_stream    (map_stream),
    .map_i         (map_i),
    .map_q         (map_q),
    .lane_busy     (qam_busy)
  );

  // ===========================================================================
  // Packer
  // ===========================================================================

  tmap_packer #(.LANES(LANES), .DEPTH(8)) u_packer (
    .clk            (core_clk),
    .rst            (core_rst),
    .tone_valid     (tone_valid),
    .tone_tag       (tone_tag),
    .tone_index     (tone_index),
    .tone_mask      (tone_mask),
    .tone_kind      (tone_kind),
    .tone_pilot_neg (tone_pilot_neg),
    .tone_scale     (tone_scale),
    .tone_last      (tone_last),
    .tone_room      (tone_room),
    .map_valid      (map_valid),
    .map_tag        (map_tag),
    .map_stream     (map_stream),
    .map_i          (map_i),
    .map_q          (map_q),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .last_taken     (last_taken)
  );

  // chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
