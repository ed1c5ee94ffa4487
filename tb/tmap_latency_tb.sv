// =============================================================================
// tmap_latency_tb.sv : grant-to-port latency of the read lanes
// =============================================================================

`timescale 1ps / 1ps

module tmap_latency_tb #(
  parameter int LANES = 4
);

  import tmap_model_pkg::*;

  localparam int HALF_PS       = 339;
  localparam int LATENCY_LIMIT = 11;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial
    forever begin
      #(HALF_PS);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(HALF_PS);
      core_clk = 1'b0;
    end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic [63:0]  s_axis_tdata  = '0;
  logic [4:0]   s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         sym_strobe = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [19:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [15:0]  scan_out;

  tmap #(.LANES(LANES)) dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .sym_strobe     (sym_strobe),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int failures = 0;

  // driven on the falling edge, half a cycle away from the design's edges
  task automatic register_write(bit [11:0] address, bit [31:0] data);
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b0);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    for (int i = 0; i < 200 && !(s_axil_awready && s_axil_wready); i++)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    for (int i = 0; i < 200 && !s_axil_bvalid; i++)
      @(negedge core_clk);
    if (s_axil_bresp != 2'b00) begin
      failures++;
      $display("FAIL write to 0x%03h answered %b", address, s_axil_bresp);
    end
    repeat (2) @(negedge core_clk);
  endtask

  task automatic send_beat(bit [63:0] data, bit [4:0] user, bit last);
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  // ===========================================================================
  // Grants and beats
  // ===========================================================================

  // A pair accepted in cycle c was granted in cycle c - 1. Pairs are granted in
  // tone order, one per stream of the tone, so the next tone begins when the
  // tag changes or when the current tone has all its pairs.
  int     read_tones [$];
  int     read_streams [$];
  longint grant_cycle [int];
  int     current_tag = -1;
  int     pairs_left  = 0;
  int     most        = 0;
  int     measured    = 0;
  bit     measuring   = 0;

  tmap_model model;

  always @(negedge core_clk) begin
    if (measuring) begin
      for (int lane = 0; lane < LANES; lane++)
        if (dut.read_valid[lane]) begin
          if (pairs_left == 0 || int'(dut.read_tag[lane]) != current_tag) begin
            if (read_tones.size() == 0) begin
              failures++;
              $display("FAIL a read was granted after the last data tone");
            end else begin
              int tone;
              tone        = read_tones.pop_front();
              pairs_left  = read_streams.pop_front();
              current_tag = tone % 16;
              grant_cycle[tone] = core_cycle - 1;
              if (int'(dut.read_tag[lane]) != current_tag) begin
                failures++;
                $display("FAIL tone %0d was read with tag %0d", tone, dut.read_tag[lane]);
              end
            end
          end
          pairs_left--;
        end

      if (m_axis_tvalid && model.tone_kind[m_axis_tuser[11:0]] == KIND_DATA) begin
        int tone;
        int latency;
        tone = int'(m_axis_tuser[11:0]);
        if (!grant_cycle.exists(tone)) begin
          failures++;
          $display("FAIL tone %0d reached the port with no grant seen", tone);
        end else begin
          latency = int'(core_cycle - grant_cycle[tone]);
          grant_cycle.delete(tone);
          measured++;
          if (latency > most)
            most = latency;
          if (latency > LATENCY_LIMIT) begin
            failures++;
            if (failures < 10)
              $display("FAIL tone %0d took %0d cycles from grant to port", tone, latency);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic load_and_send(table_t value);
    for (int e = 0; e < ENTRIES; e++) begin
      register_write(REG_ENTRY + 12'(8 * e), entry_word_a(value[e]));
      register_write(REG_ENTRY + 12'(8 * e + 4), entry_word_b(value[e]));
    end
    register_write(REG_COMMIT, 32'h1);
    repeat (64) @(negedge core_clk);

    // coded bits of every valid user, in entry order
    begin
      bit first;
      first = 1;
      for (int e = 0; e < ENTRIES; e++)
        if (value[e].valid)
          for (int i = 0; i < user_beats(value[e]); i++) begin
            send_beat({$urandom, $urandom}, {first, 4'(e)}, i == user_beats(value[e]) - 1);
            first = 0;
          end
    end
  endtask

  task automatic measure_symbol(table_t value, string label);
    int earlier;
    earlier = measured;
    model.load(value, 0);
    current_tag = -1;
    pairs_left  = 0;
    grant_cycle.delete();
    read_tones.delete();
    read_streams.delete();
    for (int t = 0; t < TONES; t++)
      if (model.tone_kind[t] == KIND_DATA) begin
        read_tones.push_back(t);
        read_streams.push_back(value[model.tone_entry[t]].streams);
      end
    repeat (4000) @(negedge core_clk);

    measuring  = 1;
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
    for (int i = 0; i < 40000 && !(m_axis_tvalid && m_axis_tlast); i++)
      @(negedge core_clk);
    repeat (4) @(negedge core_clk);
    measuring = 0;

    if (measured == earlier) begin
      failures++;
      $display("FAIL %s: no data tone was measured", label);
    end
  endtask

  initial begin
    table_t mixed;
    table_t late_ru;
    table_t boundary;

    model = new();
    for (int e = 0; e < ENTRIES; e++) begin
      mixed[e] = empty_entry();
      late_ru[e]  = empty_entry();
      boundary[e] = empty_entry();
    end

    // RUs of eight or four streams, so that no two pairs of a window share a bank
    mixed[0] = '{valid: 1, ldpc: 1, mcs: 13, streams: 8, size: 4, start: 0,         scale: 3000};
    mixed[1] = '{valid: 1, ldpc: 0, mcs: 9,  streams: 4, size: 3, start: 1024 + 9,  scale: 1000};
    mixed[2] = '{valid: 1, ldpc: 1, mcs: 4,  streams: 8, size: 5, start: 2048 + 12, scale: 2000};
    mixed[3] = '{valid: 1, ldpc: 1, mcs: 0,  streams: 8, size: 2, start: 3072 + 20, scale: 4095};
    mixed[4] = '{valid: 1, ldpc: 1, mcs: 7,  streams: 8, size: 1, start: 3072 + 300, scale: 100};

    // fifteen four-stream BCC RUs of 242 tones and a small RU after them
    for (int e = 0; e < 15; e++)
      late_ru[e] = '{valid: 1, ldpc: 0, mcs: 9, streams: 4, size: 3,
                  start: 1024 * (e / 4) + 242 * (e % 4) + 8, scale: 1500};
    late_ru[15] = '{valid: 1, ldpc: 0, mcs: 0, streams: 1, size: 0, start: 3072 + 3 * 242 + 108, scale: 2500};

    // a one-stream RU ending at tone 2047 and an eight-stream RU from tone 2048
    boundary[0] = '{valid: 1, ldpc: 1, mcs: 4, streams: 1, size: 0, start: 2022, scale: 2000};
    boundary[1] = '{valid: 1, ldpc: 1, mcs: 4, streams: 8, size: 0, start: 2048, scale: 2000};

    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (8) @(negedge core_clk);

    load_and_send(mixed);
    measure_symbol(mixed, "mixed RUs");
    load_and_send(late_ru);
    measure_symbol(late_ru, "late small RU");
    load_and_send(boundary);
    measure_symbol(boundary, "tone boundary");

    $display("LANES %0d: %0d data tones, most %0d cycles from grant to port, limit %0d",
             LANES, measured, most, LATENCY_LIMIT);
    $display("FIGURE grant_to_port_cycles_lanes_%0d %0d", LANES, most);
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #(400000 * 2 * HALF_PS);
    $display("LATENCY FAIL watchdog expired");
    $finish;
  end

endmodule
