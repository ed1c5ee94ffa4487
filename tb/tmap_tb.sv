// =============================================================================
// tmap_tb.sv : self-checking top-level testbench of the mapper
// =============================================================================

`timescale 1ps / 1ps

module tmap_tb;

  import tmap_model_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam int WRITTEN_MARGIN = 100;
  localparam int LOAD_CYCLES    = 235;
  localparam int RELEASE_MARGIN = 16;
  localparam int LAST_BEAT_GAP  = 300;
  localparam int BCC_26_WRITTEN = 21;
  localparam int COMMIT_MARGIN  = 64;
  localparam int PRINT_LIMIT    = 8;

  string  test_name;
  string  tests [$];
  int     seed;
  int     seeds [$];
  int     half_ps;
  longint watchdog_cycles;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic core_clk;
  logic cfg_clk;

  // cfg_clk toggles on every core_clk rise, so its rising edges fall on core edges
  initial begin
    real period_ns;
    half_ps = 339;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_ps = int'(period_ns * 500.0);
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    forever begin
      #(half_ps);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(half_ps);
      core_clk = 1'b0;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // The bench drives and samples the ports on the falling edge of core_clk,
  // half a cycle away from every edge that the design uses. A cfg_clk step is
  // the falling edge of core_clk just before a rising edge of cfg_clk.
  task automatic cfg_step();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b0);
  endtask

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [63:0]  s_axis_tdata;
  logic [4:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         sym_strobe;
  logic [255:0] m_axis_tdata;
  logic [19:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tmap dut (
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
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Failures
  // ===========================================================================

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("%0d FAIL %s", core_cycle, message);
  endfunction

  // ===========================================================================
  // Reset windows
  // ===========================================================================

  // consecutive sampled edges with the port low or high
  int  core_low_edges  = 0;
  int  core_high_edges = 0;
  int  core_last_low   = 0;
  int  cfg_low_edges   = 0;
  int  cfg_high_edges  = 0;
  int  cfg_last_low    = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
      core_last_low   <= core_low_edges + 1;
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges  <= cfg_low_edges + 1;
      cfg_high_edges <= 0;
      cfg_last_low   <= cfg_low_edges + 1;
    end else begin
      cfg_low_edges  <= 0;
      cfg_high_edges <= cfg_high_edges + 1;
    end
  end

  // The synchronizer may miss the first edge, so the outputs must be quiet
  // after the fourth low edge and until the first high edge.
  function automatic bit core_held();
    return (core_low_edges >= 4) || (core_last_low >= 4 && core_high_edges < 2 && core_rst_n);
  endfunction

  function automatic bit cfg_held();
    return (cfg_low_edges >= 4) || (cfg_last_low >= 3 && cfg_high_edges < 2 && cfg_rst_n);
  endfunction

  bit power_up_done = 0;

  always @(negedge core_clk) begin
    if (power_up_done && core_held()) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low during the core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low during the core reset");
    end
  end

  always @(negedge core_clk) begin
    if (power_up_done && cfg_clk === 1'b0 && cfg_held()) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("an AXI4-Lite ready is not low during the cfg reset");
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("an AXI4-Lite response is valid during the cfg reset");
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // One process drives the port, and the access tasks hand it requests. This
  // keeps a single copy of the handshake code, because the simulator inlines
  // every call of a task that waits.
  bit        request_valid = 0;
  bit        request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [3:0]  request_strobe;
  bit [31:0] response_data;
  bit [1:0]  response_code;
  bit        axil_lost;
  int        response_delay = 0;

  function automatic bit axil_abort();
    return !cfg_rst_n;
  endfunction

  // address and data together, as the slave takes them in one cycle
  task automatic serve_write();
    bit         address_done;
    bit         data_done;
    int         waited;
    int         delay_left;
    bit [1:0]   first_resp;

    s_axil_awaddr  = request_address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = request_data;
    s_axil_wstrb   = request_strobe;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = (response_delay == 0);
    address_done   = 0;
    data_done      = 0;
    waited         = 0;
    delay_left     = response_delay;
    response_code  = 2'bxx;

    while (!(address_done && data_done)) begin
      if (axil_abort()) begin
        axil_lost = 1;
        break;
      end
      if (s_axil_awready && !address_done)
        address_done = 1;
      if (s_axil_wready && !data_done)
        data_done = 1;
      cfg_step();
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (++waited > 4000) begin
        fail($sformatf("write to 0x%03h was not accepted", request_address));
        axil_lost = 1;
        break;
      end
    end

    while (!axil_lost) begin
      if (axil_abort()) begin
        axil_lost = 1;
        break;
      end
      // bready held low for response_delay steps, with bresp stable
      if (s_axil_bvalid && delay_left > 0) begin
        if (delay_left == response_delay)
          first_resp = s_axil_bresp;
        else if (s_axil_bresp !== first_resp)
          fail($sformatf("bresp of 0x%03h changed while bready was low", request_address));
        delay_left--;
      end else if (s_axil_bvalid) begin
        if (response_delay > 0 && s_axil_bresp !== first_resp)
          fail($sformatf("bresp of 0x%03h changed while bready was low", request_address));
        s_axil_bready = 1'b1;
        response_code = s_axil_bresp;
        cfg_step();
        break;
      end
      cfg_step();
      if (++waited > 4000) begin
        fail($sformatf("write to 0x%03h got no response", request_address));
        axil_lost = 1;
      end
    end

    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
  endtask

  task automatic serve_read();
    bit        address_done;
    int        waited;
    int        delay_left;
    bit [31:0] first_data;

    s_axil_araddr  = request_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = (response_delay == 0);
    address_done   = 0;
    waited         = 0;
    delay_left     = response_delay;
    response_data  = 'x;

    forever begin
      if (axil_abort()) begin
        axil_lost = 1;
        break;
      end
      // rready held low for response_delay steps, with rdata stable
      if (address_done && s_axil_rvalid && delay_left > 0) begin
        if (delay_left == response_delay)
          first_data = s_axil_rdata;
        else if (s_axil_rdata !== first_data)
          fail($sformatf("rdata of 0x%03h changed while rready was low", request_address));
        delay_left--;
      end else if (address_done && s_axil_rvalid) begin
        if (response_delay > 0 && s_axil_rdata !== first_data)
          fail($sformatf("rdata of 0x%03h changed while rready was low", request_address));
        s_axil_rready = 1'b1;
        response_data = s_axil_rdata;
        if (s_axil_rresp != RESP_OKAY)
          fail($sformatf("read of 0x%03h answered %b", request_address, s_axil_rresp));
        cfg_step();
        break;
      end
      if (s_axil_arready && !address_done)
        address_done = 1;
      cfg_step();
      if (address_done)
        s_axil_arvalid = 1'b0;
      if (++waited > 4000) begin
        fail($sformatf("read of 0x%03h got no data", request_address));
        axil_lost = 1;
        break;
      end
    end

    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  initial begin
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    forever begin
      cfg_step();
      if (!request_valid)
        continue;
      axil_lost = 0;
      if (request_write)
        serve_write();
      else
        serve_read();
      request_valid = 0;
    end
  end

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data,
                            output bit [1:0] resp, input bit [3:0] strobe = 4'hF);
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    request_write   = 1;
    request_valid   = 1;
    while (request_valid)
      @(negedge core_clk);
    resp = response_code;
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data);
    request_address = address;
    request_write   = 0;
    request_valid   = 1;
    while (request_valid)
      @(negedge core_clk);
    data = response_data;
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit [1:0] expected);
    bit [1:0] resp;
    axil_write(address, data, resp);
    if (axil_lost)
      fail($sformatf("write to 0x%03h was lost", address));
    else if (resp != expected)
      fail($sformatf("write to 0x%03h answered %b, expected %b", address, resp, expected));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    axil_read(address, data);
    if (!axil_lost && (data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // ===========================================================================
  // Coded-bit source
  // ===========================================================================

  input_symbol input_queue [$];
  int          input_wait_limit   = 0;
  int          source_taken       = 0;
  int          source_gap_percent = 0;
  int          source_gap_long    = 0;
  bit          source_abort       = 0;
  bit          source_pause       = 0;
  int          source_last_gap    = 0;

  function automatic int source_gap();
    if (source_gap_long > 0 && $urandom_range(999) == 0)
      return source_gap_long;
    if ($urandom_range(99) < source_gap_percent)
      return $urandom_range(1, 6);
    return 0;
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    @(negedge core_clk);
    forever begin
      input_symbol symbol;
      if (source_abort) begin
        input_queue.delete();
        source_abort = 0;
      end
      if (input_queue.size() == 0) begin
        s_axis_tvalid = 1'b0;
        @(negedge core_clk);
        continue;
      end
      symbol = input_queue[0];
      source_taken = 0;
      for (int i = 0; i < symbol.data.size(); i++) begin
        int gap;
        gap = source_gap();
        if (gap > 0) begin
          s_axis_tvalid = 1'b0;
          repeat (gap) @(negedge core_clk);
        end
        while (source_pause) begin
          s_axis_tvalid = 1'b0;
          @(negedge core_clk);
        end
        if (i == symbol.data.size() - 1 && source_last_gap > 0) begin
          s_axis_tvalid = 1'b0;
          repeat (source_last_gap) @(negedge core_clk);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = symbol.data[i];
        s_axis_tuser  = symbol.user[i];
        s_axis_tlast  = symbol.last[i];
        while (!s_axis_tready && !source_abort)
          @(negedge core_clk);
        if (source_abort)
          break;
        if (!symbol.started)
          symbol.start_cycle = core_cycle;
        symbol.started = 1;
        source_taken++;
        @(negedge core_clk);
      end
      s_axis_tvalid = 1'b0;
      symbol.done       = 1;
      symbol.done_cycle = core_cycle;
      if (input_queue.size() > 0 && input_queue[0] == symbol)
        void'(input_queue.pop_front());
    end
  end

  // ===========================================================================
  // Tone output monitor
  // ===========================================================================

  expected_symbol expected_queue [$];
  expected_symbol current;
  int             beat_index      = 0;
  int             symbols_checked = 0;
  int             symbols_since_reset = 0;
  int             beat_misses     = 0;
  int             shown_symbols   = 0;
  longint         most_cycles     = 0;
  longint         last_beat_cycle = 0;
  int             ready_percent   = 100;
  int             ready_stall     = 0;

  logic [255:0] held_data;
  logic [19:0]  held_user;
  logic         held_last;
  logic         held_valid = 1'b0;

  function automatic void show_miss(int tone, bit [255:0] data, bit [19:0] user);
    int  e;
    ru_t ru;
    e = current.entry[tone];
    $display("%0d MISMATCH %s tone %0d: tuser 0x%05h expected 0x%05h, tlast %b", core_cycle,
             current.label, tone, user, current.user[tone], m_axis_tlast);
    if (e >= 0) begin
      ru = current.table_used[e];
      $display("    entry %0d: size code %0d, %s, MCS %0d, %0d streams, start %0d, scale %0d, %s tone",
               e, ru.size, ru.ldpc ? "LDPC" : "BCC", ru.mcs, ru.streams, ru.start, ru.scale,
               current.kind[tone] == KIND_PILOT ? "pilot" : current.kind[tone] == KIND_DATA ? "data" : "null");
    end
    for (int s = 0; s < STREAMS; s++)
      if (data[32 * s +: 32] !== current.data[tone][32 * s +: 32])
        $display("    stream %0d: (%0d, %0d) expected (%0d, %0d)%s", s,
                 $signed(data[32 * s + 16 +: 16]), $signed(data[32 * s +: 16]),
                 $signed(current.data[tone][32 * s + 16 +: 16]),
                 $signed(current.data[tone][32 * s +: 16]),
                 current.care[tone] ? "" : " (not compared)");
  endfunction

  task automatic check_beat();
    int         tone;
    bit [255:0] data;
    bit [19:0]  user;
    if (current == null) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("beat of tone %0d with no symbol expected", m_axis_tuser[11:0]));
        return;
      end
      current = expected_queue.pop_front();
      current.first_cycle = core_cycle;
      beat_index = 0;
    end

    tone = beat_index;
    data = m_axis_tdata;
    user = m_axis_tuser;
    if (user !== current.user[tone] || (current.care[tone] && data !== current.data[tone])
        || m_axis_tlast !== (tone == TONES - 1)) begin
      if (current.misses == 0)
        current.first_miss = tone;
      current.misses++;
      beat_misses++;
      if (current.misses == 1)
        shown_symbols++;
      if (current.misses <= 3 && shown_symbols <= PRINT_LIMIT)
        show_miss(tone, data, user);
    end

    beat_index++;
    if (beat_index == TONES) begin
      longint cycles;
      current.last_cycle = core_cycle;
      cycles = core_cycle - current.strobe_cycle;
      if (cycles > most_cycles && !current.zero)
        most_cycles = cycles;
      last_beat_cycle = core_cycle;
      if (current.misses > 0)
        fail($sformatf("%s: %0d of %0d beats differ from the model, the first at tone %0d",
                       current.label, current.misses, TONES, current.first_miss));
      symbols_checked++;
      symbols_since_reset++;
      current = null;
    end
  endtask

  // output ready with random gaps and long stalls, then the beat of this cycle
  int stall_left   = 0;
  int stall_tone   = -1;
  int stall_length = 0;

  always @(negedge core_clk) begin
    if (stall_tone >= 0 && m_axis_tvalid === 1'b1 && int'(m_axis_tuser[11:0]) == stall_tone) begin
      stall_left = stall_length;
      stall_tone = -1;
    end
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (ready_stall > 0 && $urandom_range(2999) == 0) begin
      stall_left    = $urandom_range(ready_stall / 4, ready_stall);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = ($urandom_range(99) < ready_percent);
    end

    if (power_up_done && !core_held() && core_rst_n) begin
      if (held_valid && !m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      if (held_valid && m_axis_tvalid && (m_axis_tdata !== held_data || m_axis_tuser !== held_user
                                          || m_axis_tlast !== held_last))
        fail("m_axis beat changed while m_axis_tready was low");
      if (m_axis_tvalid === 1'bx)
        fail("m_axis_tvalid is unknown");
      if (m_axis_tvalid && m_axis_tready)
        check_beat();
    end
    held_valid = m_axis_tvalid && !m_axis_tready && core_rst_n;
    held_data  = m_axis_tdata;
    held_user  = m_axis_tuser;
    held_last  = m_axis_tlast;
  end

  // ===========================================================================
  // Symbol bookkeeping
  // ===========================================================================

  symbol_book book;

  task automatic queue_symbol(input_symbol symbol);
    input_queue.push_back(symbol);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // The parser writes one tone of each stream a cycle, and only once the
  // symbol's table load has ended (section 12 of the specification). Its
  // queue can take a short symbol whole while the load runs, so the wait
  // covers every tone at that rate from the later of the last beat and the
  // end of a load begun at the first beat.
  task automatic wait_input(input_symbol symbol, int margin = -1);
    longint start;
    longint from;
    bit     until_written;
    until_written = margin < 0;
    if (until_written)
      margin = WRITTEN_MARGIN + symbol.parse_cycles;
    start = core_cycle;
    while (!symbol.done) begin
      @(negedge core_clk);
      if (core_cycle - start > (input_wait_limit > 0 ? input_wait_limit : watchdog_cycles)) begin
        fail($sformatf("input symbol %0d was never taken", symbol.index));
        return;
      end
    end
    from = symbol.done_cycle;
    if (until_written && symbol.start_cycle + LOAD_CYCLES > from)
      from = symbol.start_cycle + LOAD_CYCLES;
    while (core_cycle < from + margin)
      @(negedge core_clk);
  endtask

  task automatic wait_inputs_started();
    while (input_queue.size() > 1 || (input_queue.size() == 1 && !input_queue[0].started))
      @(negedge core_clk);
  endtask

  // every expected beat has been seen
  task automatic wait_output(int margin = RELEASE_MARGIN);
    longint start;
    start = core_cycle;
    while (expected_queue.size() > 0 || current != null) begin
      @(negedge core_clk);
      if (core_cycle - start > 4 * watchdog_cycles / 5) begin
        fail("expected symbols did not arrive");
        expected_queue.delete();
        current = null;
        return;
      end
    end
    while (core_cycle < last_beat_cycle + margin)
      @(negedge core_clk);
  endtask

  task automatic pulse_strobe();
    @(negedge core_clk);
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
  endtask

  // m_axis_tready falls in the first cycle in which the beat of the tone is
  // valid, and stays low for the given number of cycles
  task automatic stall_at_tone(int tone, int cycles);
    longint start;
    stall_length = cycles;
    stall_tone   = tone;
    start        = core_cycle;
    while (stall_tone >= 0) begin
      @(negedge core_clk);
      if (core_cycle - start > 4 * TONES) begin
        fail($sformatf("no beat of tone %0d came to stall", tone));
        stall_tone = -1;
      end
    end
  endtask

  // the output stops at the beat of the tone until it is released
  function automatic void hold_at_tone(int tone);
    stall_length = 1 << 30;
    stall_tone   = tone;
  endfunction

  function automatic void release_output();
    stall_tone = -1;
    stall_left = 0;
  endfunction

  // strobe for the next symbol, which gives a zero symbol on an underrun
  task automatic strobe_next(bit underrun = 0);
    expected_symbol symbol;
    symbol = book.take_strobe(underrun);
    @(negedge core_clk);
    symbol.strobe_cycle = core_cycle + 1;
    expected_queue.push_back(symbol);
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
  endtask

  // a strobe that the design drops, which consumes its symbol and sends nothing
  task automatic strobe_dropped();
    book.drop_strobe();
    pulse_strobe();
  endtask

  // one written symbol after another, each strobed when the one before has left
  task automatic play(string label, int count, bit shuffle = 0);
    input_symbol symbols [$];
    for (int k = 0; k < count; k++) begin
      symbols.push_back(book.make_symbol(label, shuffle));
      queue_symbol(symbols[k]);
    end
    for (int k = 0; k < count; k++) begin
      wait_input(symbols[k]);
      wait_output();
      strobe_next();
    end
  endtask

  // ===========================================================================
  // Table access
  // ===========================================================================

  task automatic write_shadow(table_t value, int z, bit [1:0] expected = RESP_OKAY);
    for (int e = 0; e < ENTRIES; e++) begin
      write_expect(REG_ENTRY + 12'(8 * e), entry_word_a(value[e]), expected);
      write_expect(REG_ENTRY + 12'(8 * e + 4), entry_word_b(value[e]), expected);
    end
    write_expect(REG_PILOT, 32'(z), expected);
    if (expected == RESP_OKAY) begin
      book.shadow_table = value;
      book.shadow_z     = z;
    end
  endtask

  task automatic commit();
    wait_inputs_started();
    write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
    book.commit_seen(book.shadow_table, book.shadow_z);
    wait_cycles(COMMIT_MARGIN);
  endtask

  task automatic load_table(table_t value, int z);
    wait_pending_clear();
    write_shadow(value, z);
    commit();
  endtask

  task automatic wait_pending_clear();
    bit [31:0] status;
    for (int i = 0; i < 10000; i++) begin
      axil_read(REG_STATUS, status);
      if (!status[0])
        return;
    end
    fail("STATUS[0] stays set");
  endtask

  task automatic check_errors(string where);
    wait_cycles(12);
    read_expect(REG_ERROR, 32'h7F, 32'(book.expected_errors), where);
  endtask

  task automatic clear_errors();
    write_expect(REG_ERROR, 32'h7F, RESP_OKAY);
    book.expected_errors = '0;
    read_expect(REG_ERROR, 32'h7F, 32'h0, "ERROR after clear");
  endtask

  task automatic check_symbol_count(string where);
    read_expect(REG_STATUS, 32'hFFFF_0000, {16'(symbols_since_reset), 16'h0}, where);
  endtask

  // WSTALL counts at most one a cycle from the end of the core reset and
  // never falls until the next one.
  longint core_release_cycle = 0;
  int     wstall_last        = 0;

  task automatic check_wstall(string where);
    bit [31:0] data;
    longint    elapsed;
    axil_read(REG_WSTALL, data);
    if (axil_lost)
      return;
    elapsed = core_cycle - core_release_cycle;
    if (data[31:16] != 16'h0)
      fail($sformatf("%s: WSTALL reads 0x%08h, its upper half is not zero", where, data));
    if (int'(data[15:0]) < wstall_last)
      fail($sformatf("%s: WSTALL fell from %0d to %0d without a core reset", where, wstall_last, data[15:0]));
    if (longint'(data[15:0]) > elapsed)
      fail($sformatf("%s: WSTALL is %0d, %0d cycles after the core reset", where, data[15:0], elapsed));
    wstall_last = int'(data[15:0]);
  endtask

  task automatic write_strobed(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected);
    bit [1:0] resp;
    axil_write(address, data, resp, strobe);
    if (axil_lost)
      fail($sformatf("write to 0x%03h was lost", address));
    else if (resp != expected)
      fail($sformatf("write to 0x%03h with strobes %b answered %b, expected %b", address, strobe, resp, expected));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // a random point between two edges, in either half of the cfg_clk cycle
  task automatic async_point();
    @(negedge core_clk);
    if ($urandom_range(1))
      @(negedge core_clk);
    #($urandom_range(1, half_ps - 1));
  endtask

  task automatic core_reset(int cycles, bit abort_source = 1);
    async_point();
    core_rst_n = 1'b0;
    if (abort_source)
      source_abort = 1;
    repeat (cycles - 1) @(negedge core_clk);
    async_point();
    core_rst_n = 1'b1;
    after_core_reset();
  endtask

  function automatic void after_core_reset();
    core_release_cycle = core_cycle;
    wstall_last        = 0;
    expected_queue.delete();
    current             = null;
    symbols_since_reset = 0;
    book.core_cleared();
  endfunction

  task automatic cfg_reset(int cycles);
    async_point();
    cfg_rst_n = 1'b0;
    repeat (2 * cycles - 1) @(negedge core_clk);
    async_point();
    cfg_rst_n = 1'b1;
    after_cfg_reset();
  endtask

  function automatic void after_cfg_reset();
    book.cfg_cleared();
  endfunction

  task automatic both_resets(int cfg_cycles);
    async_point();
    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    source_abort = 1;
    repeat (2 * cfg_cycles - 1) @(negedge core_clk);
    async_point();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    after_core_reset();
    after_cfg_reset();
  endtask

  // the block leaves reset two or three cycles after the port rises
  task automatic settle();
    repeat (4) @(posedge cfg_clk);
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================

  task automatic test_workload();
    table_t value;
    value    = book.empty_table();
    value[0] = book.make_entry(7, 1, 13, 8, 12, 2000);
    load_table(value, 0);
    play("workload", 3);
    wait_output();
    $display("FIGURE symbol_cycles %0d", most_cycles);
    if (most_cycles > 20060)
      fail($sformatf("a symbol took %0d cycles, above the 20,060 of the shortest symbol", most_cycles));
    check_symbol_count("STATUS symbol count");
  endtask

  // ===========================================================================
  // Test: sizes
  // ===========================================================================

  typedef struct {
    int size;
    bit ldpc;
    int mcs;
  } combination_t;

  task automatic test_sizes();
    combination_t combinations [$];
    int           symbols;

    for (int size = 0; size < 8; size++)
      for (int ldpc = 0; ldpc < 2; ldpc++)
        for (int mcs = 0; mcs < 14; mcs++)
          if (ldpc || (size <= 3 && mcs <= 9))
            combinations.push_back('{size, ldpc[0], mcs});
    combinations.shuffle();

    // pack the combinations into as few symbols as the band allows
    symbols = 0;
    while (combinations.size() > 0) begin
      table_t value;
      int     entries;
      value   = book.empty_table();
      entries = 0;
      book.fill_clear();
      for (int c = 0; c < combinations.size() && entries < ENTRIES; c++) begin
        int start;
        start = book.fill_place(combinations[c].size);
        if (start < 0)
          continue;
        value[entries++] = book.make_entry(combinations[c].size, combinations[c].ldpc,
                                      combinations[c].mcs, 1, start);
        combinations.delete(c);
        c--;
      end
      load_table(value, $urandom_range(0, 127));
      play("sizes", 1);
      symbols++;
    end
    wait_output();
    $display("sizes: %0d symbols", symbols);
    check_errors("ERROR after the size sweep");
  endtask

  // ===========================================================================
  // Test: random allocations
  // ===========================================================================

  task automatic test_random_alloc();
    for (int ppdu = 0; ppdu < 4; ppdu++) begin
      load_table(book.random_table($urandom_range(1, 16)), $urandom_range(0, 127));
      play("random", $urandom_range(1, 2), 1);
    end
    wait_output();
    check_errors("ERROR after random allocations");
    check_symbol_count("STATUS symbol count");
  endtask

  // ===========================================================================
  // Test: backpressure
  // ===========================================================================

  task automatic test_backpressure();
    table_t value;

    // short gaps on both sides
    source_gap_percent = 30;
    ready_percent      = 60;
    load_table(book.random_table(12, 5), 3);
    play("short backpressure", 2);

    // long stalls of the output and the input
    source_gap_percent = 5;
    source_gap_long    = 400;
    ready_percent      = 90;
    ready_stall        = 2000;
    value    = book.empty_table();
    value[0] = book.make_entry(6, 1, 9, 8, 12);
    value[1] = book.make_entry(5, 1, 4, 4, 2048 + 5);
    value[2] = book.make_entry(3, 0, 7, 4, 3072 + 20);
    value[3] = book.make_entry(0, 0, 1, 2, 3072 + 600);
    load_table(value, 77);
    play("long backpressure", 2);
    wait_output();
    ready_percent      = 100;
    ready_stall        = 0;
    source_gap_percent = 0;
    source_gap_long    = 0;
    check_symbol_count("STATUS symbol count");
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  task automatic test_resets();
    table_t      first;
    table_t      second;
    input_symbol symbol;
    bit [31:0]   data;

    first     = book.random_table(10, 5);
    second    = book.empty_table();
    second[0] = book.make_entry(2, 0, 4, 3, 40);
    second[1] = book.make_entry(4, 1, 11, 5, 1024 + 30);

    // core reset alone in mid-traffic, with a commit pending across it
    load_table(first, 9);
    play("before core reset", 2);
    while (current == null)
      @(negedge core_clk);
    wait_cycles(700);
    write_shadow(second, 21);
    write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
    book.commit_seen(second, 21);
    core_reset(4);
    symbol = book.make_symbol("first beat after core reset");
    queue_symbol(symbol);
    wait_input(symbol);
    strobe_next();
    wait_output();
    read_expect(REG_ENTRY, 32'hFFFF_FFFF, entry_word_a(second[0]), "shadow after core reset");

    // an ERROR clear during a long core reset is held until it ends
    fork
      core_reset(60);
      begin
        wait_cycles(20);
        write_expect(REG_ERROR, 32'h7F, RESP_OKAY);
        if (core_rst_n === 1'b0)
          fail("an ERROR write was accepted while the core was in reset");
      end
    join
    book.expected_errors = '0;
    read_expect(REG_ERROR, 32'h7F, 32'h0, "ERROR after a clear held by the core reset");

    // STATUS[1] during a long core reset, and a commit held until it ends
    write_shadow(first, 4);
    fork
      core_reset(60);
      begin
        wait_cycles(20);
        read_expect(REG_STATUS, 32'h2, 32'h2, "STATUS[1] during the core reset");
        write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
        if (core_rst_n === 1'b0)
          fail("COMMIT was accepted while the core was in reset");
      end
    join
    book.commit_seen(first, 4);
    read_expect(REG_STATUS, 32'h3, 32'h1, "STATUS after the core reset");
    play("after held commit", 1);

    // cfg reset alone in mid-traffic clears the shadow and a pending commit
    symbol = book.make_symbol("across cfg reset");
    queue_symbol(symbol);
    wait_input(symbol);
    wait_output();
    strobe_next();
    write_shadow(second, 50);
    write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
    cfg_reset(3);
    fork
      axil_read(REG_ID, data);
    join
    if (data !== ID_VALUE)
      fail("ID read in the first cycle after the cfg reset is wrong");
    read_expect(REG_STATUS, 32'h1, 32'h0, "STATUS[0] after the cfg reset");
    read_expect(REG_ENTRY, 32'hFFFF_FFFF, 32'h0, "shadow after the cfg reset");
    read_expect(REG_PILOT, 32'h7F, 32'h0, "PILOT after the cfg reset");
    play("after cfg reset", 2);
    wait_output();

    // both resets together at the minimum length in mid-traffic
    load_table(first, 100);
    symbol = book.make_symbol("before both resets");
    queue_symbol(symbol);
    wait_input(symbol);
    wait_output();
    strobe_next();
    wait_cycles(1500);
    both_resets(3);
    read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after both resets");
    read_expect(REG_STATUS, 32'hFFFF_0003, 32'h0, "STATUS after both resets");
    load_table(second, 1);
    play("after both resets", 1);
    wait_output();

    // core reset at its minimum length in each cycle of a commit handshake
    for (int offset = 0; offset < 14; offset++) begin
      write_shadow(offset % 2 ? first : second, offset);
      fork
        write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
        begin
          wait_cycles(offset);
          core_reset(4);
        end
      join
      settle();
      read_expect(REG_STATUS, 32'h3, 32'h1, $sformatf("commit pending, core reset at %0d", offset));
      book.commit_seen(book.shadow_table, book.shadow_z);

      // the commit is taken by the first symbol after the reset
      symbol = book.make_symbol("after commit and core reset");
      queue_symbol(symbol);
      wait_input(symbol, 8);
      read_expect(REG_STATUS, 32'h1, 32'h0, $sformatf("commit loaded, core reset at %0d", offset));
    end

    // error clear against a core reset in each cycle
    for (int offset = 0; offset < 14; offset++) begin
      core_reset(4);
      settle();
      symbol = new();
      symbol.data = '{64'h0, 64'h0};
      symbol.user = '{5'h10, 5'h00};
      symbol.last = '{1'b1, 1'b1};
      queue_symbol(symbol);
      wait_input(symbol, 4);
      wait_cycles(12);
      read_expect(REG_ERROR, 32'h8, 32'h8, "ERROR[3] from a stray beat");
      fork
        write_expect(REG_ERROR, 32'h8, RESP_OKAY);
        begin
          wait_cycles(offset);
          core_reset(4);
        end
      join
      settle();
      read_expect(REG_ERROR, 32'h7F, 32'h0, $sformatf("ERROR clear, core reset at %0d", offset));
    end

    // cfg reset at its minimum length in each cycle of a commit handshake
    core_reset(4);
    settle();
    load_table(first, 33);
    play("before cfg reset sweep", 1);
    wait_output();
    for (int offset = 0; offset < 14; offset++) begin
      bit [1:0] resp;
      write_shadow(second, offset);
      fork
        axil_write(REG_COMMIT, 32'h1, resp);
        begin
          wait_cycles(offset);
          cfg_reset(3);
        end
      join
      settle();
      read_expect(REG_STATUS, 32'h1, 32'h0, $sformatf("commit cleared, cfg reset at %0d", offset));
    end
    play("after cfg reset sweep", 1);
    wait_output();
  endtask

  // ===========================================================================
  // Test: table
  // ===========================================================================

  task automatic mismatch_case(string label, int kind);
    table_t         value;
    input_symbol    symbol;
    expected_symbol expected;
    int             index;

    value    = book.empty_table();
    value[0] = book.make_entry(2, 1, 5, 1, 100);
    value[1] = book.make_entry(3, 0, 3, 2, 1024 + 40);
    value[2] = book.make_entry(0, 0, 0, 1, 2048 + 300);
    load_table(value, 0);
    symbol   = book.make_symbol(label);
    index    = symbol.index;
    expected = book.future[index];

    // users in entry order: 0 has 10 beats, 1 has 30 and 2 has 1
    case (kind)
      0: begin
        symbol.last[11] = 1'b1;
        while (symbol.data.size() > 12) begin
          void'(symbol.data.pop_back());
          void'(symbol.user.pop_back());
          void'(symbol.last.pop_back());
        end
        book.not_compared(expected, 1);
        book.not_compared(expected, 2);
      end
      1: begin
        symbol.last[39] = 1'b0;
        book.not_compared(expected, 1);
        book.not_compared(expected, 2);
      end
      2: begin
        symbol.data.insert(10, 64'h1234);
        symbol.user.insert(10, 5'd9);
        symbol.last.insert(10, 1'b1);
        book.not_compared(expected, 1);
        book.not_compared(expected, 2);
      end
      3: begin
        symbol.data.insert(10, 64'h5678);
        symbol.user.insert(10, 5'd0);
        symbol.last.insert(10, 1'b1);
        book.not_compared(expected, 1);
        book.not_compared(expected, 2);
      end
      4: begin
        symbol.user[5] = 5'd1;
        symbol.last[5] = 1'b0;
        book.not_compared(expected, 0);
        book.not_compared(expected, 1);
        book.not_compared(expected, 2);
      end
      default: begin
        symbol.data.push_back(64'h9abc);
        symbol.user.push_back(5'd2);
        symbol.last.push_back(1'b1);
      end
    endcase

    queue_symbol(symbol);
    wait_input(symbol);
    wait_output();
    strobe_next();
    book.expected_errors[ERR_BITS] = 1;
    check_errors($sformatf("ERROR after %s", label));
    clear_errors();
  endtask

  task automatic test_table();
    table_t      value;
    table_t      other;
    input_symbol symbol;
    input_symbol later;

    value = book.random_table(8, 5);
    other = book.random_table(6, 4);

    // commit before the first beat, during the input, before the strobe and
    // during the output of a symbol
    load_table(value, 10);
    play("commit before first beat", 1);
    for (int phase = 0; phase < 3; phase++) begin
      symbol = book.make_symbol($sformatf("commit phase %0d", phase));
      queue_symbol(symbol);
      write_shadow(phase % 2 ? value : other, 20 + phase);
      case (phase)
        0: while (!symbol.started) @(negedge core_clk);
        1: wait_input(symbol);
        default: ;
      endcase
      if (phase == 2) begin
        wait_input(symbol);
        wait_output();
        strobe_next();
        while (current == null)
          @(negedge core_clk);
        commit();
      end else begin
        commit();
        wait_input(symbol);
        wait_output();
        strobe_next();
      end
      play($sformatf("after commit phase %0d", phase), 2);
    end
    wait_output();

    // a commit while one is pending is refused, and so is a shadow write
    write_shadow(value, 5);
    write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
    book.commit_seen(value, 5);
    write_expect(REG_COMMIT, 32'h1, RESP_SLVERR);
    write_expect(REG_ENTRY, 32'h0, RESP_SLVERR);
    read_expect(REG_STATUS, 32'h1, 32'h1, "STATUS[0] with a pending commit");
    play("after refused commit", 1);
    wait_output();
    read_expect(REG_STATUS, 32'h1, 32'h0, "STATUS[0] after the load");

    // a commit during a core reset is held and then performed
    write_shadow(other, 66);
    fork
      core_reset(40);
      begin
        wait_cycles(12);
        write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
        if (core_rst_n === 1'b0)
          fail("COMMIT was accepted while the core was in reset");
      end
    join
    book.commit_seen(other, 66);
    play("commit held by the core reset", 1);
    wait_output();

    // invalid entries
    value    = book.empty_table();
    value[0] = book.make_entry(3, 1, 14, 1, 0);
    value[1] = book.make_entry(3, 1, 6, 2, 900);
    value[2] = book.make_entry(5, 1, 2, 1, 2048 + 30);
    value[3] = book.make_entry(6, 1, 2, 1, 1024 + 5);
    value[4] = book.make_entry(0, 0, 0, 1, 4080);
    value[5] = book.make_entry(1, 1, 8, 3, 3072 + 10);
    load_table(value, 7);
    play("invalid entries", 1);
    check_errors("ERROR[0] for invalid entries");
    clear_errors();

    // BCC beyond its limits
    value    = book.empty_table();
    value[0] = book.make_entry(4, 0, 3, 1, 0);
    value[1] = book.make_entry(3, 0, 3, 5, 1024);
    value[2] = book.make_entry(2, 0, 10, 1, 2048);
    value[3] = book.make_entry(2, 0, 9, 4, 3072);
    load_table(value, 8);
    play("BCC beyond limits", 1);
    check_errors("ERROR[2] for BCC beyond limits");
    clear_errors();

    // overlapping entries, the later one is dropped
    value    = book.empty_table();
    value[0] = book.make_entry(3, 1, 4, 2, 100);
    value[1] = book.make_entry(1, 0, 2, 1, 300);
    value[2] = book.make_entry(5, 1, 7, 3, 2048 + 12);
    value[3] = book.make_entry(0, 1, 1, 1, 2048 + 980);
    load_table(value, 9);
    play("overlapping entries", 1);
    check_errors("ERROR[1] for overlapping entries");
    clear_errors();

    // overlaps with every subblock of 2x996 and 4x996 RUs, either one first
    value    = book.empty_table();
    value[0] = book.make_entry(6, 1, 4, 2, 2048 + 10);
    value[1] = book.make_entry(0, 1, 2, 1, 2048 + 500);
    value[2] = book.make_entry(1, 0, 3, 1, 3072 + 200);
    value[3] = book.make_entry(3, 1, 5, 2, 100);
    value[4] = book.make_entry(6, 1, 1, 1, 20);
    value[5] = book.make_entry(0, 0, 1, 1, 1024 + 40);
    load_table(value, 14);
    play("overlaps with 2x996", 1);
    check_errors("ERROR[1] for overlaps with 2x996");
    clear_errors();

    value    = book.empty_table();
    value[0] = book.make_entry(1, 1, 6, 3, 1024 + 600);
    value[1] = book.make_entry(7, 1, 2, 2, 15);
    value[2] = book.make_entry(0, 0, 1, 1, 2048 + 300);
    value[3] = book.make_entry(2, 1, 8, 1, 3072 + 700);
    load_table(value, 15);
    play("overlaps with 4x996", 1);
    check_errors("ERROR[1] for overlaps with 4x996");
    clear_errors();

    value    = book.empty_table();
    value[0] = book.make_entry(7, 1, 3, 1, 5);
    value[1] = book.make_entry(0, 0, 1, 1, 3072 + 980);
    value[2] = book.make_entry(0, 1, 1, 1, 3072 + 990);
    load_table(value, 16);
    play("4x996 first", 1);
    check_errors("ERROR[1] for a 4x996 RU first");
    clear_errors();

    // a region that passes word 127 of its half
    value    = book.empty_table();
    value[0] = book.make_entry(5, 1, 3, 1, 12);
    for (int e = 1; e <= 9; e++)
      value[e] = book.make_entry(2, 1, 2, 1, 1024 + 106 * (e - 1));
    value[10] = book.make_entry(0, 1, 1, 1, 1024 + 954);
    value[11] = book.make_entry(0, 1, 1, 1, 1024 + 980);
    load_table(value, 11);
    play("region overflow", 1);
    check_errors("ERROR[6] for region overflow");
    clear_errors();

    // bit count mismatches
    mismatch_case("early tlast", 0);
    mismatch_case("missing tlast", 1);
    mismatch_case("beat for an invalid entry", 2);
    mismatch_case("beat for a closed user", 3);
    mismatch_case("beat of another user", 4);
    mismatch_case("beat after a complete symbol", 5);

    // A mismatch right after a core reset flushes every gather. The users of
    // this case stay in the lower half, so the upper banks' gathers flush
    // from their reset state.
    core_reset(4);
    settle();
    mismatch_case("early tlast after a core reset", 0);

    // first beat while the symbol is incomplete starts the next symbol
    begin
      expected_symbol expected;
      value    = book.random_table(5, 4);
      load_table(value, 1);
      symbol   = book.make_symbol("cut by a first beat");
      expected = book.future[symbol.index];
      for (int i = 0; i < 3; i++) begin
        void'(symbol.data.pop_back());
        void'(symbol.user.pop_back());
        void'(symbol.last.pop_back());
      end
      for (int e = 0; e < ENTRIES; e++)
        book.not_compared(expected, e);
      queue_symbol(symbol);
      later = book.make_symbol("after a cut symbol");
      queue_symbol(later);
      wait_input(later);
      wait_output();
      strobe_next();
      wait_output();
      strobe_next();
      book.expected_errors[ERR_BITS] = 1;
      check_errors("ERROR after a cut symbol");
      clear_errors();
    end

    // first beat in place of the whole last user
    missing_user_case("BCC user last, first beat 200 cycles later", 0, 200);
    missing_user_case("LDPC user last, first beat at once", 1, 0);

    play("after the mismatches", 1);
    wait_output();
    check_errors("ERROR at the end");
  endtask

  // ===========================================================================
  // Test: user boundary
  // ===========================================================================

  // A first beat takes the place of the whole last user, right after the
  // user before it closes or some cycles later. The users that closed must
  // come out whole.
  task automatic missing_user_case(string label, bit ldpc_last, int gap);
    table_t         value;
    input_symbol    symbol;
    input_symbol    later;
    expected_symbol expected;

    value    = book.empty_table();
    value[0] = book.make_entry(1, 1, 4, 2, 60);
    value[1] = book.make_entry(0, ldpc_last, 2, 1, 1024 + 200);
    value[2] = book.make_entry(2, 1, 9, 3, 2048 + 500);
    load_table(value, 2);
    symbol   = book.make_symbol(label);
    expected = book.future[symbol.index];
    while (symbol.user[symbol.user.size() - 1][3:0] == 4'd2) begin
      void'(symbol.data.pop_back());
      void'(symbol.user.pop_back());
      void'(symbol.last.pop_back());
    end
    book.not_compared(expected, 2);
    queue_symbol(symbol);
    if (gap > 0)
      wait_input(symbol, gap);
    later = book.make_symbol({label, ", next symbol"});
    queue_symbol(later);
    wait_input(later);
    wait_output();
    strobe_next();
    wait_output();
    strobe_next();
    book.expected_errors[ERR_BITS] = 1;
    check_errors({"ERROR after ", label});
    clear_errors();
  endtask

  // The parser loses the last tone of a BCC user that closed just before the
  // first beat, so this run stays out of the run list until that is mended.
  task automatic test_boundary();
    for (int k = 0; k < 4; k++)
      missing_user_case($sformatf("BCC user last, first beat at once, case %0d", k), 0, 0);
    play("after the user boundary cases", 1);
    wait_output();
    check_errors("ERROR at the end");
  endtask

  // ===========================================================================
  // Test: underrun
  // ===========================================================================

  task automatic test_underrun();
    table_t      value;
    input_symbol symbol;
    input_symbol    later;
    expected_symbol first_out;
    expected_symbol held_out;

    value    = book.empty_table();
    value[0] = book.make_entry(4, 1, 9, 4, 20);
    value[1] = book.make_entry(3, 0, 5, 2, 1024 + 100);
    value[2] = book.make_entry(0, 0, 0, 1, 2048 + 7);
    load_table(value, 12);
    play("first", 1);
    wait_output();

    // a strobe with no input, then its symbol arrives and is dropped
    strobe_next(1);
    wait_output();
    symbol = book.make_symbol("dropped after underrun");
    queue_symbol(symbol);
    wait_input(symbol);
    play("after underrun", 2);
    wait_output();
    check_errors("ERROR[4] after an underrun");
    clear_errors();

    // four underruns with the encoder stalled, then the encoder catches up
    for (int k = 0; k < 4; k++) begin
      strobe_next(1);
      wait_output();
    end
    for (int k = 0; k < 4; k++)
      queue_symbol(book.make_symbol("discarded"));
    play("after four underruns", 2);
    wait_output();
    check_errors("ERROR[4] after four underruns");
    clear_errors();

    // an underrun while the symbol is being written
    source_gap_percent = 90;
    symbol = book.make_symbol("cut by underrun");
    queue_symbol(symbol);
    while (!symbol.started)
      @(negedge core_clk);
    wait_cycles(20);
    strobe_next(1);
    wait_input(symbol);
    source_gap_percent = 0;
    wait_output();
    play("after a cut underrun", 1);
    wait_output();
    check_errors("ERROR[4] after an underrun in the input");
    clear_errors();

    // a strobe while a symbol is being sent is held
    symbol = book.make_symbol("sent");
    later  = book.make_symbol("held");
    queue_symbol(symbol);
    queue_symbol(later);
    wait_input(symbol);
    first_out = book.future[symbol.index];
    held_out  = book.future[later.index];
    strobe_next();
    wait_input(later);
    while (current == null)
      @(negedge core_clk);
    strobe_next();
    wait_output();
    if (held_out.first_cycle - first_out.last_cycle > 32)
      fail($sformatf("the held strobe's symbol began %0d cycles after the last beat",
                     held_out.first_cycle - first_out.last_cycle));
    check_errors("ERROR with a held strobe");

    // a further strobe while one is held is dropped and consumes its symbol
    symbol = book.make_symbol("sent before drop");
    later  = book.make_symbol("held before drop");
    queue_symbol(symbol);
    queue_symbol(later);
    wait_input(symbol);
    strobe_next();
    wait_input(later);
    while (current == null)
      @(negedge core_clk);
    strobe_next();
    wait_cycles(10);
    strobe_dropped();
    wait_output();
    queue_symbol(book.make_symbol("consumed by the dropped strobe"));
    play("after a dropped strobe", 2);
    wait_output();
    check_errors("ERROR[5] after a dropped strobe");
    clear_errors();
    check_symbol_count("STATUS symbol count");

    // a dropped strobe behind a zero symbol, its symbol written or still arriving
    value    = book.empty_table();
    value[0] = book.make_entry(4, 1, 7, 4, 1024 + 20);
    value[1] = book.make_entry(0, 0, 2, 1, 3072 + 44);
    load_table(value, 30);
    play("before a drop behind a zero symbol", 1);
    wait_output();
    dropped_behind_zero("written", 1);
    dropped_behind_zero("arriving", 0);
    check_errors("ERROR[4] and [5] after drops behind zero symbols");
    clear_errors();
    check_symbol_count("STATUS symbol count");

    // strobes close to the written mark, for an LDPC and a BCC last user
    value    = book.empty_table();
    value[3] = book.make_entry(1, 1, 9, 4, 500);
    written_edge("LDPC user", value, ldpc_written_edge(value[3]));
    value    = book.empty_table();
    value[5] = book.make_entry(0, 0, 5, 2, 2048 + 7);
    written_edge("BCC user", value, BCC_26_WRITTEN);
    check_symbol_count("STATUS symbol count after strobes at the written mark");
  endtask

  // With the parser waiting at the last beat of an LDPC user and the lanes
  // idle, the first strobe to find the symbol written is sampled 9 + r rising
  // edges after the edge that takes that beat, where r rows of the user end in
  // it (section 8.1 of the specification). Two rows make a tone, one at BPSK.
  function automatic int ldpc_written_edge(ru_t ru);
    int rows;
    int row_bits;
    int earlier_bits;
    int in_last;
    rows         = data_tones(ru.size) * subblocks(ru.size) * (bits_per_tone(ru.mcs) == 1 ? 1 : 2);
    row_bits     = ru.streams * parser_block(ru.mcs);
    earlier_bits = 64 * (user_beats(ru) - 1);
    in_last      = 0;
    for (int i = 1; i <= rows; i++)
      if (i * row_bits > earlier_bits)
        in_last++;
    return 9 + in_last;
  endfunction

  // The source holds the last beat of the symbol back until the parser has
  // taken every beat before it and the load has ended, and the strobe is
  // sampled the given number of rising edges after the edge that took the last
  // beat. A strobe sampled before the first edge that finds the symbol written
  // is an underrun (section 8.2), and one sampled at that edge sends the
  // symbol. A strobe at the second edge after the last beat stands for all the
  // strobes within nine edges of it, which no symbol can meet.
  task automatic written_edge_case(string label, int offset, int first_read);
    input_symbol    symbol;
    expected_symbol expected;
    string          name;
    name   = $sformatf("%s, strobe %0d edges after the last beat", label, offset);
    symbol = book.make_symbol(name);
    source_last_gap = LAST_BEAT_GAP;
    queue_symbol(symbol);
    while (!symbol.done)
      @(negedge core_clk);
    source_last_gap = 0;
    if (core_cycle + 1 > symbol.done_cycle + offset)
      fail($sformatf("%s: the strobe cannot come %0d edges after the last beat", label, offset));
    while (core_cycle + 1 < symbol.done_cycle + offset)
      @(negedge core_clk);
    expected = book.take_strobe(offset < first_read);
    if (expected.zero)
      expected.label = {expected.label, ", ", name};
    expected.strobe_cycle = core_cycle + 1;
    expected_queue.push_back(expected);
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
    wait_output();
  endtask

  task automatic written_edge(string label, table_t value, int first_read);
    load_table(value, 0);
    play({label, ": before the written mark"}, 1);
    wait_output();
    written_edge_case(label, 2, first_read);
    for (int offset = first_read - 6; offset <= first_read; offset++)
      written_edge_case(label, offset, first_read);
    check_errors({"ERROR[4] after strobes at the written mark, ", label});
    clear_errors();
  endtask

  // An underrun sends a zero symbol while its own input arrives later. A
  // strobe held and one dropped behind it then meet the dropped strobe's
  // symbol fully written or still arriving. The output is stalled near the
  // end of the zero symbol, and the dropped symbol's input is queued there
  // when it must still be arriving.
  task automatic dropped_behind_zero(string label, bit written);
    input_symbol consumed;
    input_symbol held;
    input_symbol dropped;

    strobe_next(1);
    consumed = book.make_symbol({label, ": consumed by an underrun"});
    held     = book.make_symbol({label, ": held"});
    dropped  = book.make_symbol({label, ": dropped"});
    queue_symbol(consumed);
    queue_symbol(held);
    if (written)
      queue_symbol(dropped);
    wait_cycles(10);
    strobe_next();
    wait_cycles(10);
    strobe_dropped();

    while (current == null || beat_index < TONES - 200)
      @(negedge core_clk);
    ready_percent = 0;
    if (written) begin
      wait_input(dropped);
    end else begin
      queue_symbol(dropped);
      while (!dropped.started)
        @(negedge core_clk);
      wait_cycles(20);
      if (dropped.done)
        $display("%s: the dropped symbol was complete before the zero symbol ended", label);
    end
    ready_percent = 100;
    wait_output();
    play({label, ": after the drop"}, 1);
    wait_output();
  endtask

  // ===========================================================================
  // Test: strobes dropped during one hold
  // ===========================================================================

  localparam int DROPS_BEHIND_ZERO = 0;
  localparam int DROPS_WRITTEN     = 1;
  localparam int DROPS_BEHIND_DATA = 2;

  // Every strobe after the held one is dropped and consumes its own symbol,
  // so the strobe after the hold sends the next symbol. The held strobe waits
  // behind a zero symbol and finds its symbol missing (DROPS_BEHIND_ZERO) or
  // written, with the first dropped symbol written too (DROPS_WRITTEN), or it
  // waits behind a data symbol (DROPS_BEHIND_DATA). Each case starts from a
  // core reset, so a case that goes wrong leaves the next one in step.
  task automatic drops_case(string label, int kind, int drops, table_t value);
    input_symbol leading;
    input_symbol held;
    input_symbol first_dropped;

    core_reset(4);
    settle();
    load_table(value, 17);
    play({label, ": first"}, 1);
    wait_output();

    // an underrun, or a written symbol that is sent
    if (kind != DROPS_BEHIND_DATA)
      strobe_next(1);
    if (kind == DROPS_WRITTEN)
      hold_at_tone(TONES - 200);
    if (kind == DROPS_BEHIND_DATA)
      leading = book.make_symbol({label, ": sent"});
    else
      leading = book.make_symbol({label, ": consumed by an underrun"});
    held          = book.make_symbol({label, ": held"});
    first_dropped = book.make_symbol({label, ": first dropped"});
    if (kind != DROPS_BEHIND_ZERO) begin
      queue_symbol(leading);
      queue_symbol(held);
    end
    if (kind == DROPS_WRITTEN)
      queue_symbol(first_dropped);
    if (kind == DROPS_BEHIND_DATA) begin
      wait_input(held);
      strobe_next();
    end

    // the held strobe and the dropped ones
    while (current == null)
      @(negedge core_clk);
    wait_cycles(10);
    strobe_next(kind == DROPS_BEHIND_ZERO);
    for (int d = 0; d < drops; d++) begin
      wait_cycles(10);
      strobe_dropped();
    end

    // the zero symbol waits near its end until the first dropped symbol is written
    if (kind == DROPS_WRITTEN) begin
      wait_input(first_dropped);
      release_output();
    end
    wait_output();

    // inputs of the consumed symbols, then two symbols after the hold
    if (kind == DROPS_BEHIND_ZERO) begin
      queue_symbol(leading);
      queue_symbol(held);
    end
    if (kind != DROPS_WRITTEN)
      queue_symbol(first_dropped);
    while (book.input_count < book.strobe_count)
      queue_symbol(book.make_symbol({label, ": consumed"}));
    play({label, ": after the hold"}, 2);
    wait_output();
    check_errors({"ERROR after ", label});
    clear_errors();
    check_symbol_count({"STATUS symbol count after ", label});
  endtask

  task automatic test_strobe_drops();
    string  labels [6] = '{"two drops behind a zero symbol", "three drops behind a zero symbol",
                           "six drops behind a zero symbol", "two drops, the first one written",
                           "five drops, the first one written", "four drops behind a data symbol"};
    int     kinds  [6] = '{DROPS_BEHIND_ZERO, DROPS_BEHIND_ZERO, DROPS_BEHIND_ZERO, DROPS_WRITTEN,
                           DROPS_WRITTEN, DROPS_BEHIND_DATA};
    int     drops  [6] = '{2, 3, 6, 2, 5, 4};
    table_t value;

    value    = book.empty_table();
    value[9] = book.make_entry(0, 1, 0, 1, 3333);
    value[2] = book.make_entry(3, 1, 7, 2, 100, 555);
    input_wait_limit = 20000;
    foreach (kinds[c])
      drops_case(labels[c], kinds[c], drops[c], value);
    input_wait_limit = 0;
  endtask

  // ===========================================================================
  // Test: end of a symbol at its last beat
  // ===========================================================================

  // STATUS counts the symbol only once its last beat has been taken, and
  // m_axis_tready stalls from the given number of beats before the last.
  task automatic count_at_last_beat(int ahead);
    string       label;
    input_symbol symbol;

    label  = $sformatf("stall %0d beats before the last", ahead);
    symbol = book.make_symbol(label);
    queue_symbol(symbol);
    wait_input(symbol);
    wait_output();
    strobe_next();
    while (current == null)
      @(negedge core_clk);
    stall_at_tone(TONES - 1 - ahead, 600);
    wait_cycles(20);
    check_symbol_count({label, ": STATUS symbol count in the stall"});
    wait_output();
    check_symbol_count({label, ": STATUS symbol count after the stall"});
  endtask

  // A strobe held behind a symbol is taken only after the symbol's last beat
  // has been taken. Its own symbol is written during the stall or later.
  task automatic held_at_last_beat(int ahead, bit written);
    string          label;
    input_symbol    sent;
    input_symbol    held;
    expected_symbol sent_out;
    expected_symbol held_out;

    if (written)
      label = $sformatf("stall %0d beats before the last, held symbol written in the stall", ahead);
    else
      label = $sformatf("stall %0d beats before the last, held symbol late", ahead);
    sent = book.make_symbol({label, ": sent"});
    queue_symbol(sent);
    wait_input(sent);
    wait_output();
    strobe_next();
    sent_out = expected_queue[$];
    while (current == null)
      @(negedge core_clk);
    held = book.make_symbol({label, ": held"});
    wait_cycles(100);
    strobe_next(!written);
    held_out = expected_queue[$];

    stall_at_tone(TONES - 1 - ahead, 800);
    if (written)
      queue_symbol(held);
    wait_cycles(400);
    read_expect(REG_ERROR, 32'h10, 32'h0, {label, ": ERROR[4] in the stall"});
    check_symbol_count({label, ": STATUS symbol count in the stall"});
    wait_output();
    if (held_out.first_cycle - sent_out.last_cycle > 32)
      fail($sformatf("%s: the held strobe's symbol began %0d cycles after the last beat", label,
                     held_out.first_cycle - sent_out.last_cycle));

    // a late symbol was consumed by the held strobe and is discarded
    if (!written) begin
      queue_symbol(held);
      wait_input(held, 8);
    end
    check_errors({"ERROR after ", label});
    clear_errors();
    check_symbol_count({"STATUS symbol count after ", label});
  endtask

  task automatic test_last_beat();
    int     count_stalls [5] = '{0, 2, 6, 8, 12};
    int     held_stalls  [6] = '{1, 2, 4, 5, 7, 10};
    table_t value;

    value    = book.empty_table();
    value[4] = book.make_entry(0, 1, 1, 1, 4000);
    load_table(value, 0);
    foreach (count_stalls[k])
      count_at_last_beat(count_stalls[k]);

    value    = book.empty_table();
    value[2] = book.make_entry(0, 1, 5, 1, 700);
    load_table(value, 0);
    play("before the held strobes", 1);
    wait_output();
    for (int k = 0; k < 2 * $size(held_stalls); k++)
      held_at_last_beat(held_stalls[k / 2], k % 2 == 1);
  endtask

  // ===========================================================================
  // Test: pilot numbering of a PPDU whose first symbol is consumed
  // ===========================================================================

  localparam int FIRST_BEFORE_LOAD      = 0;
  localparam int FIRST_DURING_LOAD      = 1;
  localparam int FIRST_WHILE_WRITTEN    = 2;
  localparam int FIRST_DROPPED_LATE     = 3;
  localparam int FIRST_DROPPED_WRITTEN  = 4;
  localparam int FIRST_TWO_UNDERRUNS    = 5;
  localparam int FIRST_HELD_AND_DROPPED = 6;
  localparam int FIRST_PAUSED_UNDERRUNS = 7;
  localparam int FIRST_PAUSED_DROPS     = 8;

  // PPDU A is sent with one table, then PPDU B is committed with another
  // scale and offset. The first symbol of PPDU B takes the commit but is
  // consumed by an underrun or a dropped strobe, so the pilots of PPDU B
  // count n from that symbol's strobe.
  task automatic restart_case(string label, int kind, table_t value, table_t newer,
                              int first_z, int next_z, int count_a, int count_b);
    input_symbol symbols [$];

    load_table(value, first_z);
    if (kind == FIRST_DROPPED_LATE) begin
      for (int k = 0; k < count_a; k++) begin
        symbols.push_back(book.make_symbol({label, ": PPDU A"}));
        queue_symbol(symbols[k]);
      end
      wait_input(symbols[count_a - 1]);
    end else begin
      play({label, ": PPDU A"}, count_a);
      wait_output();
    end

    // An underrun consumes the last symbol of PPDU A, and the strobe held
    // behind it takes the next one. The strobe dropped behind that takes
    // the first of PPDU B, which is written before the zero symbol ends.
    if (kind == FIRST_DROPPED_WRITTEN) begin
      strobe_next(1);
      hold_at_tone(TONES - 200);
      queue_symbol(book.make_symbol({label, ": PPDU A last, consumed"}));
      symbols.push_back(book.make_symbol({label, ": PPDU A held"}));
      queue_symbol(symbols[0]);
      wait_cycles(10);
      strobe_next();
      wait_cycles(10);
      strobe_dropped();
      wait_input(symbols[0]);
    end

    load_table(newer, next_z);

    case (kind)
      FIRST_BEFORE_LOAD: begin
        strobe_next(1);
        wait_cycles(20);
      end

      // A commit load lasts 235 cycles from the first beat. With 90% gaps
      // the 996-tone user's input lasts about 1,300 cycles.
      FIRST_DURING_LOAD, FIRST_WHILE_WRITTEN: begin
        if (kind == FIRST_WHILE_WRITTEN)
          source_gap_percent = 90;
        symbols.push_back(book.make_symbol({label, ": PPDU B first, consumed"}));
        queue_symbol(symbols[0]);
        while (!symbols[0].started)
          @(negedge core_clk);
        wait_cycles(kind == FIRST_WHILE_WRITTEN ? 600 : 60);
        strobe_next(1);
        wait_input(symbols[0], 8);
        source_gap_percent = 0;
      end

      // PPDU A is written, and the strobe dropped behind the held one takes
      // PPDU B's first symbol before it is written. PPDU B's input is queued
      // at once, so a symbol's table load starts only once the symbol two
      // before it has been sent, and each strobe waits for that load.
      FIRST_DROPPED_LATE: begin
        for (int k = 0; k <= count_b; k++) begin
          symbols.push_back(book.make_symbol({label, ": PPDU B"}));
          queue_symbol(symbols[count_a + k]);
        end
        for (int k = 0; k < count_a + count_b; k++) begin
          if (k >= count_a)
            wait_input(symbols[k + 1]);
          if (k == count_a - 1) begin
            while (current == null)
              @(negedge core_clk);
            wait_cycles(10);
          end else begin
            wait_output();
          end
          if (k >= count_a)
            wait_cycles(LOAD_CYCLES + WRITTEN_MARGIN + symbols[k + 1].parse_cycles);
          strobe_next();
          if (k == count_a - 1) begin
            wait_cycles(10);
            strobe_dropped();
          end
        end
      end

      FIRST_DROPPED_WRITTEN: begin
        symbols.push_back(book.make_symbol({label, ": PPDU B first, dropped"}));
        queue_symbol(symbols[1]);
        wait_input(symbols[1]);
        release_output();
        wait_output();
      end

      // The encoder stops after four beats of PPDU B's first symbol, which
      // is cut by an underrun once its load has ended. More strobes then
      // consume the symbols after it. The fourth of these has the first
      // symbol's parity and sequence bit and finds it still being written.
      // It is taken by an underrun (FIRST_PAUSED_UNDERRUNS) or dropped behind
      // a held strobe with a fifth strobe dropped after it
      // (FIRST_PAUSED_DROPS).
      FIRST_PAUSED_UNDERRUNS, FIRST_PAUSED_DROPS: begin
        symbols.push_back(book.make_symbol({label, ": PPDU B first, consumed"}));
        queue_symbol(symbols[0]);
        while (!symbols[0].started || source_taken < 4)
          @(negedge core_clk);
        source_pause = 1;
        wait_cycles(LOAD_CYCLES + 100);
        if (symbols[0].done)
          fail($sformatf("%s: the first symbol's input ended before its underrun", label));
        strobe_next(1);

        if (kind == FIRST_PAUSED_UNDERRUNS) begin
          for (int k = 0; k < 4; k++) begin
            wait_output();
            strobe_next(1);
          end
        end else begin
          for (int k = 0; k < 2; k++) begin
            while (expected_queue.size() > 0)
              @(negedge core_clk);
            wait_cycles(10);
            strobe_next(1);
            for (int d = 0; d <= k; d++) begin
              wait_cycles(10);
              strobe_dropped();
            end
          end
        end
        wait_output();

        if (symbols[0].done)
          fail($sformatf("%s: the first symbol's input ended during the pause", label));
        source_pause = 0;
        wait_input(symbols[0], 8);
      end

      FIRST_TWO_UNDERRUNS: begin
        for (int k = 0; k < 2; k++) begin
          strobe_next(1);
          wait_output();
        end
      end

      default: begin
        strobe_next(1);
        wait_cycles(10);
        strobe_next(1);
        wait_cycles(10);
        strobe_dropped();
        wait_output();
      end
    endcase

    while (book.input_count < book.strobe_count)
      queue_symbol(book.make_symbol({label, ": PPDU B, consumed"}));
    if (kind != FIRST_DROPPED_LATE)
      play({label, ": PPDU B"}, count_b);
    wait_output();
    read_expect(REG_STATUS, 32'h1, 32'h0, {label, ": STATUS[0] after the load"});
    check_errors({"ERROR after ", label});
    clear_errors();
  endtask

  task automatic test_ppdu_restart();
    string  labels   [9] = '{"underrun before the load", "dropped strobe, late symbol",
                             "underrun during the load", "underrun while written",
                             "dropped strobe, written symbol", "two underruns before the load",
                             "held and dropped strobes before the load",
                             "four underruns in a paused symbol", "five strobes in a paused symbol"};
    int     kinds    [9] = '{FIRST_BEFORE_LOAD, FIRST_DROPPED_LATE, FIRST_DURING_LOAD, FIRST_WHILE_WRITTEN,
                             FIRST_DROPPED_WRITTEN, FIRST_TWO_UNDERRUNS, FIRST_HELD_AND_DROPPED,
                             FIRST_PAUSED_UNDERRUNS, FIRST_PAUSED_DROPS};
    int     table_of [9] = '{0, 1, 2, 2, 2, 2, 2, 0, 0};
    int     first_z  [9] = '{5, 9, 6, 7, 8, 9, 10, 11, 12};
    int     next_z   [9] = '{40, 100, 126, 127, 0, 91, 125, 60, 33};
    int     count_a  [9] = '{4, 2, 1, 2, 1, 2, 1, 1, 1};
    int     count_b  [9] = '{3, 3, 2, 2, 2, 2, 2, 1, 1};
    table_t values   [3];
    table_t newer    [3];

    values[0]    = book.empty_table();
    values[0][0] = book.make_entry(0, 1, 1, 1, 100);
    values[0][1] = book.make_entry(3, 1, 3, 2, 1030);
    newer[0]     = values[0];
    newer[0][1].scale = 3000;

    values[1]    = book.empty_table();
    values[1][3] = book.make_entry(0, 1, 1, 1, 600);
    values[1][4] = book.make_entry(2, 1, 3, 2, 3000);
    newer[1]     = values[1];
    newer[1][4].scale = 17;

    // offsets that wrap the pilot index
    values[2]    = book.empty_table();
    values[2][0] = book.make_entry(0, 0, 0, 1, 5);
    values[2][1] = book.make_entry(3, 1, 3, 2, 300);
    values[2][2] = book.make_entry(5, 1, 11, 2, 1024 + 12);
    values[2][3] = book.make_entry(2, 0, 4, 1, 700);
    newer[2]     = values[2];
    newer[2][1].scale = $urandom_range(1, 4095);

    foreach (kinds[c])
      restart_case(labels[c], kinds[c], values[table_of[c]], newer[table_of[c]], first_z[c], next_z[c],
                   count_a[c], count_b[c]);
  endtask

  // ===========================================================================
  // Test: review cases
  // ===========================================================================

  task automatic test_review();
    table_t      value;
    table_t      newer;
    input_symbol symbol;
    longint      start;
    bit [31:0]   status;

    // pilot numbering across two PPDUs, with an underrun inside the first
    value    = book.empty_table();
    value[0] = book.make_entry(0, 0, 0, 1, 5);
    value[1] = book.make_entry(3, 1, 3, 2, 300);
    value[2] = book.make_entry(5, 1, 1, 1, 1024 + 12);
    load_table(value, 5);
    play("PPDU A", 2);
    strobe_next(1);
    wait_output();
    symbol = book.make_symbol("PPDU A dropped");
    queue_symbol(symbol);
    play("PPDU A after underrun", 1);
    load_table(value, 40);
    play("PPDU B", 2);
    wait_output();
    clear_errors();

    // the shadow is free after the first load and the older copy is refreshed
    newer    = book.random_table(6, 5);
    load_table(newer, 90);
    play("first load", 1);
    wait_output();
    read_expect(REG_STATUS, 32'h1, 32'h0, "shadow free after the first load");
    write_shadow(value, 3);
    play("refreshed copy", 2);
    wait_output();
    read_expect(REG_STATUS, 32'h8, 32'h8, "both copies hold the last commit");

    // a cfg reset before the other parity starts keeps the newest table
    load_table(value, 17);
    play("before cfg reset", 1);
    wait_output();
    cfg_reset(3);
    settle();
    play("newest table after cfg reset", 2);
    wait_output();

    // realignment at tuser[4] after a core reset in the middle of a user
    value = book.empty_table();
    for (int e = 0; e < ENTRIES; e++)
      value[e] = book.make_entry(1, 1, 7, 2, 256 * e + 10);
    load_table(value, 60);
    play("sixteen users", 1);
    wait_output();
    write_shadow(value, 61);
    symbol = book.make_symbol("cut by core reset");
    queue_symbol(symbol);
    while (!symbol.started)
      @(negedge core_clk);
    write_expect(REG_COMMIT, 32'h1, RESP_OKAY);
    while (source_taken < 5 * 9 + 3)
      @(negedge core_clk);
    core_reset(4, 0);
    book.commit_seen(value, 61);
    play("realigned", 2);
    wait_output();
    check_errors("no ERROR[3] after realignment");

    // pilot offsets 126, which wraps the pilot index, and 127, which acts as 0
    value    = book.empty_table();
    value[0] = book.make_entry(3, 1, 4, 2, 100);
    value[1] = book.make_entry(5, 1, 2, 1, 2048 + 12);
    value[2] = book.make_entry(0, 0, 0, 1, 1024 + 77);
    load_table(value, 126);
    play("pilot offset 126", 2);
    load_table(value, 127);
    play("pilot offset 127", 1);
    wait_output();

    // A commit taken by the second of two symbols that are both written
    // before their strobes. The second starts a PPDU at n = 0 while the
    // first is read, once in each parity.
    for (int k = 0; k < 2; k++) begin
      input_symbol older;
      input_symbol fresh;
      load_table(book.random_table(5, 5), 50 + k);
      play("before a late commit", 1 + k);
      wait_output();
      older = book.make_symbol($sformatf("older table, round %0d", k));
      queue_symbol(older);
      write_shadow(newer, 70 + k);
      commit();
      fresh = book.make_symbol($sformatf("late commit, round %0d", k));
      queue_symbol(fresh);
      wait_input(fresh);
      wait_output();
      strobe_next();
      wait_output();
      strobe_next();
      wait_output();
    end
    check_errors("ERROR after the late commits");
    clear_errors();

    // adjacent 26-tone RUs of one and eight streams, so that two lanes meet
    // on one bank at every boundary
    value = book.empty_table();
    for (int e = 0; e < ENTRIES; e++)
      value[e] = book.make_entry(0, 1, 4 + e % 8, (e % 2 == 0) ? 1 : 8, 2048 + 26 * e);
    load_table(value, 9);
    play("adjacent one- and eight-stream RUs", 2);
    wait_output();

    // a late small RU behind fifteen four-stream BCC RUs is not held up
    value = book.empty_table();
    for (int e = 0; e < 15; e++)
      value[e] = book.make_entry(3, 0, 9, 4, 1024 * (e / 4) + 242 * (e % 4) + 8);
    value[15] = book.make_entry(0, 0, 0, 1, 3072 + 3 * 242 + 108);
    load_table(value, 2);
    most_cycles = 0;
    play("late small RU", 1);
    wait_output();
    $display("late small RU: %0d cycles from strobe to last beat", most_cycles);
    if (most_cycles > 20060)
      fail($sformatf("a symbol of four-stream 242-tone RUs took %0d cycles", most_cycles));

    // The credit holds the first tone of a 26-tone BCC user that follows a
    // 484-tone LDPC user on bank 0. The LDPC user's last word has four tones,
    // and its last two words both wait while the previous symbol reads bank 0.
    value    = book.empty_table();
    value[0] = book.make_entry(4, 1, 0, 1, 12);
    value[1] = book.make_entry(0, 0, 0, 1, 500);
    value[2] = book.make_entry(4, 1, 0, 1, 1024 + 12);
    value[3] = book.make_entry(0, 0, 0, 1, 1024 + 500);
    load_table(value, 3);
    play("BCC tone held by its credit", 4);
    wait_output();

    // No write is refused while no lane reads: after a core reset WSTALL
    // stays at zero while a symbol that fills every bank is written, and
    // the symbol then comes out whole.
    core_reset(4);
    settle();
    value    = book.empty_table();
    value[0] = book.make_entry(7, 1, 13, 8, 12, 2000);
    load_table(value, 0);
    symbol = book.make_symbol("WSTALL with no read", 0);
    queue_symbol(symbol);
    wait_input(symbol);
    read_expect(REG_WSTALL, 32'hFFFF, 32'h0, "WSTALL after writes with no read");
    wait_output();
    strobe_next();
    wait_output();

    // WSTALL is cleared by a core reset
    core_reset(4);
    settle();
    read_expect(REG_WSTALL, 32'hFFFF, 32'h0, "WSTALL after a core reset");
    value    = book.empty_table();
    value[0] = book.make_entry(5, 1, 9, 4, 1024 + 3);
    load_table(value, 8);
    play("WSTALL", 1);
    wait_output();
    check_wstall("WSTALL after one symbol");

    // a strobe in the first cycle after a core reset is an underrun
    clear_errors();
    async_point();
    core_rst_n = 1'b0;
    wait_cycles(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    after_core_reset();
    wait_cycles(1);
    strobe_next(1);
    wait_output();
    check_errors("ERROR[4] for a strobe after the core reset");
    clear_errors();
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================

  localparam bit [31:0] ENTRY_A_BITS = 32'hCF77_0FFF;
  localparam bit [31:0] ENTRY_B_BITS = 32'h0000_0FFF;

  task automatic test_registers();
    table_t    value;
    int        z;
    bit [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h7F8, 12'hFFC};

    // every byte strobe pattern on both words of an entry, with slow responses
    response_delay = 2;
    for (int strobe = 0; strobe < 16; strobe++) begin
      for (int word = 0; word < 2; word++) begin
        bit [11:0] address;
        bit [31:0] old_word;
        bit [31:0] new_word;
        bit [31:0] expected;
        address = REG_ENTRY + 12'(8 * strobe + 4 * word);
        old_word = $urandom;
        new_word = $urandom;
        write_strobed(address, old_word, 4'hF, RESP_OKAY);
        write_strobed(address, new_word, 4'(strobe), RESP_OKAY);
        for (int b = 0; b < 4; b++)
          expected[8 * b +: 8] = strobe[b] ? new_word[8 * b +: 8] : old_word[8 * b +: 8];
        expected &= word ? ENTRY_B_BITS : ENTRY_A_BITS;
        read_expect(address, 32'hFFFF_FFFF, expected,
                    $sformatf("entry %0d word %0d after strobes %b", strobe, word, 4'(strobe)));
      end
    end

    // PILOT, and the byte offset of an address
    write_strobed(REG_PILOT, 32'h55, 4'h1, RESP_OKAY);
    write_strobed(REG_PILOT, 32'h2A, 4'hE, RESP_OKAY);
    read_expect(REG_PILOT, 32'hFFFF_FFFF, 32'h55, "PILOT after a write without strobe 0");
    write_strobed(REG_PILOT + 12'd3, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(REG_PILOT + 12'd2, 32'hFFFF_FFFF, 32'h7F, "PILOT at a byte offset");
    write_strobed(REG_ENTRY + 12'd17, 32'h8123_0456, 4'hF, RESP_OKAY);
    read_expect(REG_ENTRY + 12'd18, 32'hFFFF_FFFF, 32'h8123_0456 & ENTRY_A_BITS, "ENTRY_A(2) at a byte offset");

    // read-only and unmapped addresses ignore writes
    response_delay = 0;
    foreach (unmapped[i]) begin
      write_strobed(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
      read_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    write_strobed(REG_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_strobed(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_strobed(REG_WSTALL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    write_strobed(REG_WWAIT, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    read_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    read_expect(REG_WSTALL, 32'hFFFF_FFFF, 32'h0, "WSTALL after a write");
    read_expect(REG_WWAIT, 32'hFFFF_FFFF, 32'h0, "WWAIT after a write");

    // COMMIT writes without bit 0 or without its strobe do nothing
    write_strobed(REG_COMMIT, 32'hFFFF_FFFE, 4'hF, RESP_OKAY);
    write_strobed(REG_COMMIT, 32'h1, 4'hE, RESP_OKAY);
    read_expect(REG_STATUS, 32'h1, 32'h0, "STATUS[0] after COMMIT writes that do not commit");

    // a table written one byte at a time, committed and sent
    value = book.random_table(8, 7);
    z     = $urandom_range(0, 126);
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 4; b++) begin
        write_strobed(REG_ENTRY + 12'(8 * e), entry_word_a(value[e]), 4'(1 << b), RESP_OKAY);
        write_strobed(REG_ENTRY + 12'(8 * e + 4), entry_word_b(value[e]), 4'(1 << b), RESP_OKAY);
      end
    end
    write_strobed(REG_PILOT, 32'(z), 4'h1, RESP_OKAY);
    book.shadow_table = value;
    book.shadow_z     = z;
    commit();

    // the shadow is locked until a symbol takes the commit
    write_strobed(REG_PILOT, 32'h11, 4'hF, RESP_SLVERR);
    write_strobed(REG_ENTRY + 12'd4, 32'h0, 4'hF, RESP_SLVERR);
    read_expect(REG_PILOT, 32'hFFFF_FFFF, 32'(z), "PILOT after a refused write");
    read_expect(REG_ENTRY + 12'd4, 32'hFFFF_FFFF, entry_word_b(value[0]), "ENTRY_B(0) after a refused write");
    response_delay = 3;
    play("table written by bytes", 2);
    wait_output();
    read_expect(REG_STATUS, 32'h1, 32'h0, "STATUS[0] after the load");
    read_expect(REG_WWAIT, 32'hFFFF_FFFF, 32'h0, "WWAIT when idle");
    response_delay = 0;
    check_errors("ERROR after the register test");
    check_symbol_count("STATUS symbol count");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  function automatic void split_list(string list, ref string items [$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        items.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // +seeds=1,38,101 takes the place of +seed
  function automatic void read_seeds();
    string list;
    string items [$];
    if (!$value$plusargs("seeds=%s", list)) begin
      seeds.push_back(seed);
      return;
    end
    split_list(list, items);
    foreach (items[i])
      seeds.push_back(items[i].atoi());
  endfunction

  initial begin
    model_self_test self_test;
    int             misses;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_list(test_name, tests);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_seeds();
    watchdog_cycles = 400000 * seeds.size() * tests.size();

    core_rst_n     = 1'b0;
    cfg_rst_n      = 1'b0;
    sym_strobe     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Each test of the list repeats the run from both resets for each seed.
    // The simulator's processes draw from one generator, so a later run
    // restarts between edges at the cfg_clk phase of time 0, and then draws
    // in the same cycles as that test with that seed alone.
    foreach (tests[t])
    foreach (seeds[k]) begin
      seed = seeds[k];
      if (t > 0 || k > 0) begin
        cfg_step();
        #1;
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
      end
      void'($urandom(seed));
      book      = new();
      self_test = new();
      misses    = self_test.run();
      if (misses != 0)
        fail($sformatf("the model misses %0d hand-worked values", misses));

      // both resets at the minimum length from the power-up state
      repeat (2) @(posedge cfg_clk);
      power_up_done = 1;
      repeat (3) @(posedge cfg_clk);
      #(half_ps / 2);
      core_rst_n = 1'b1;
      cfg_rst_n  = 1'b1;
      after_core_reset();
      settle();
      read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      read_expect(REG_STATUS, 32'hFFFF_000F, 32'h0, "STATUS after reset");
      read_expect(REG_ERROR, 32'h7F, 32'h0, "ERROR after reset");

      case (tests[t])
        "workload":     test_workload();
        "sizes":        test_sizes();
        "random_alloc": test_random_alloc();
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "table":        test_table();
        "underrun":     test_underrun();
        "review":       test_review();
        "registers":    test_registers();
        "boundary":     test_boundary();
        "strobe_drops": test_strobe_drops();
        "last_beat":    test_last_beat();
        "ppdu_restart": test_ppdu_restart();
        default:        fail($sformatf("unknown test %s", tests[t]));
      endcase

      wait_output();
      check_wstall("WSTALL at the end");
      if (tests.size() > 1 || seeds.size() > 1)
        $display("%s seed %0d: %0d symbols checked, %0d failures", tests[t], seed, symbols_checked, failures);
    end

    finish_bench();
  end

  // ===========================================================================
  // Watchdog and verdict
  // ===========================================================================

  task automatic finish_bench();
    if (expected_queue.size() != 0 || current != null)
      fail("expected symbols are still outstanding");
    $display("%s: %0d symbols checked, %0d beat misses, %0d cycles", test_name, symbols_checked,
             beat_misses, core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    while (core_cycle < watchdog_cycles || watchdog_cycles == 0)
      @(negedge core_clk);
    fail("watchdog expired");
    finish_bench();
  end

endmodule
