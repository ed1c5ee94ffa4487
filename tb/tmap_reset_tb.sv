// =============================================================================
// tmap_reset_tb.sv : known control outputs after reset
// =============================================================================

`timescale 1ps / 1fs

module tmap_reset_tb;

  localparam realtime CORE_HALF = 338.95;

  // minimum lengths of the specification
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES  = 3;
  localparam int LONG_RESET_CYCLES = 48;

  // A port change is sampled by two synchronizer edges, so registers are
  // cleared on the third edge after the fall and still held on the second
  // edge after the rise.
  localparam int TAKE_EDGES = 3;
  localparam int END_EDGES  = 2;

  localparam int IDLE_CYCLES   = 400;
  localparam int ANSWER_CYCLES = 32;
  localparam int PRINT_LIMIT   = 20;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_COMMIT  = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_ERROR   = 12'h00C;
  localparam logic [11:0] ADDR_PILOT   = 12'h010;
  localparam logic [11:0] ADDR_WSTALL  = 12'h014;
  localparam logic [11:0] ADDR_WWAIT   = 12'h018;
  localparam logic [11:0] ADDR_ENTRY   = 12'h100;
  localparam logic [31:0] ID_VALUE     = 32'h544D_0100;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // cfg_clk toggles on every core_clk rise, so both rise together
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // The bench drives and samples on the falling edge of core_clk. A cfg_clk
  // step ends on the falling edge just before a rising edge of cfg_clk.
  task automatic core_step();
    @(negedge core_clk);
  endtask

  task automatic cfg_step();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b0);
  endtask

  // ===========================================================================
  // Design under test
  // ===========================================================================

  // Both resets are asserted from time zero, before any clock edge.
  logic         core_rst_n     = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic [63:0]  s_axis_tdata   = '0;
  logic [4:0]   s_axis_tuser   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic         sym_strobe     = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [19:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b1;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b1;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b1;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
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

  string phase    = "power-up";
  int    failures = 0;
  int    checked  = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT)
      $error("%s: %s", phase, message);
  endfunction

  // ===========================================================================
  // Reset windows
  // ===========================================================================

  // Edges of each clock while its port is low, and since the port rose. The
  // count of low edges is kept after the rise, so that the window closes
  // END_EDGES edges later.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int cfg_low_edges   = 0;
  int cfg_high_edges  = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_low_edges  = (core_high_edges != 0) ? 1 : core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_low_edges  = (cfg_high_edges != 0) ? 1 : cfg_low_edges + 1;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
    end
  end

  // A domain is held from its third edge after the fall to its second edge
  // after the rise. A fall that no edge has seen yet leaves the counts of
  // the last reset, which must not open the window. A domain is armed once
  // its first reset has taken effect, and its control outputs must be known
  // from then on.
  bit core_armed = 1'b0;
  bit cfg_armed  = 1'b0;

  function automatic bit core_held();
    return core_low_edges >= TAKE_EDGES
        && ((core_rst_n === 1'b0) ? core_high_edges == 0 : core_high_edges <= END_EDGES);
  endfunction

  function automatic bit cfg_held();
    return cfg_low_edges >= TAKE_EDGES
        && ((cfg_rst_n === 1'b0) ? cfg_high_edges == 0 : cfg_high_edges <= END_EDGES);
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Requests that the bench has open. A valid without one is a response that
  // nothing asked for, and m_axis_tvalid has no request in any phase.
  bit write_open  = 1'b0;
  bit read_open   = 1'b0;
  bit commit_held = 1'b0;

  task automatic known(string name, logic [255:0] value);
    if ($isunknown(value))
      fail($sformatf("%s has X or Z bits", name));
  endtask

  task automatic low(string name, logic value, string reason);
    if (value !== 1'b0)
      fail($sformatf("%s is %b %s", name, value, reason));
  endtask

  always @(negedge core_clk) begin
    core_armed = core_armed || core_held();
    cfg_armed  = cfg_armed || cfg_held();

    // control outputs
    if (core_armed) begin
      known("s_axis_tready", s_axis_tready);
      known("m_axis_tvalid", m_axis_tvalid);
      low("m_axis_tvalid", m_axis_tvalid, "without a symbol strobe");
    end
    if (cfg_armed) begin
      known("s_axil_awready", s_axil_awready);
      known("s_axil_wready", s_axil_wready);
      known("s_axil_bvalid", s_axil_bvalid);
      known("s_axil_arready", s_axil_arready);
      known("s_axil_rvalid", s_axil_rvalid);
      if (!write_open)
        low("s_axil_bvalid", s_axil_bvalid, "without a write");
      if (!read_open)
        low("s_axil_rvalid", s_axil_rvalid, "without a read");
    end
    if (core_armed && cfg_armed)
      known("scan_out", scan_out);

    // no transfer while the logic behind a port is in reset
    if (core_held()) begin
      low("s_axis_tready", s_axis_tready, "in the core reset");
      low("m_axis_tvalid", m_axis_tvalid, "in the core reset");
    end
    if (cfg_held()) begin
      low("s_axil_awready", s_axil_awready, "in the cfg reset");
      low("s_axil_wready", s_axil_wready, "in the cfg reset");
      low("s_axil_bvalid", s_axil_bvalid, "in the cfg reset");
      low("s_axil_arready", s_axil_arready, "in the cfg reset");
      low("s_axil_rvalid", s_axil_rvalid, "in the cfg reset");
    end
    if (commit_held) begin
      low("s_axil_awready", s_axil_awready, "for a commit in the core reset");
      low("s_axil_wready", s_axil_wready, "for a commit in the core reset");
    end

    // payloads beside their valids
    if (m_axis_tvalid === 1'b1) begin
      known("m_axis_tdata", m_axis_tdata);
      known("m_axis_tuser", m_axis_tuser);
      known("m_axis_tlast", m_axis_tlast);
    end
    if (s_axil_bvalid === 1'b1)
      known("s_axil_bresp", s_axil_bresp);
    if (s_axil_rvalid === 1'b1) begin
      known("s_axil_rdata", s_axil_rdata);
      known("s_axil_rresp", s_axil_rresp);
    end

    checked++;
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic axil_write(bit [11:0] address, bit [31:0] data, output bit [1:0] response);
    int waited;
    response = 2'bxx;
    cfg_step();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    write_open     = 1'b1;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && waited < LONG_RESET_CYCLES + ANSWER_CYCLES);
    if (waited >= LONG_RESET_CYCLES + ANSWER_CYCLES) begin
      fail($sformatf("write to 0x%03h was never accepted", address));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      write_open     = 1'b0;
      return;
    end
    cfg_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < ANSWER_CYCLES) begin
      cfg_step();
      waited++;
    end
    if (s_axil_bvalid !== 1'b1)
      fail($sformatf("write to 0x%03h got no response", address));
    response = s_axil_bresp;
    cfg_step();
    write_open = 1'b0;
  endtask

  task automatic axil_read(bit [11:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    cfg_step();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    read_open      = 1'b1;
    waited = 0;
    do begin
      cfg_step();
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < ANSWER_CYCLES);
    cfg_step();
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < ANSWER_CYCLES) begin
      cfg_step();
      waited++;
    end
    if (s_axil_rvalid !== 1'b1)
      fail($sformatf("read of 0x%03h got no response", address));
    else
      data = s_axil_rdata;
    cfg_step();
    read_open = 1'b0;
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    axil_write(address, data, response);
    if (response !== 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, response));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string name);
    logic [31:0] data;
    axil_read(address, data);
    if ($isunknown(data & mask) || ((data & mask) !== (expected & mask)))
      fail($sformatf("%s reads 0x%08h under mask 0x%08h, expected 0x%08h", name, data, mask, expected));
  endtask

  // ===========================================================================
  // Reset values
  // ===========================================================================

  // fields that a cfg reset clears, and the shadow
  task automatic expect_cfg_cleared();
    read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, 32'h0000_0001, 32'h0, "STATUS[0]");
    read_expect(ADDR_PILOT, 32'hFFFF_FFFF, 32'h0, "PILOT");
    for (int e = 0; e < 16; e++) begin
      read_expect(ADDR_ENTRY + 12'(8 * e), 32'hFFFF_FFFF, 32'h0, $sformatf("ENTRY_A(%0d)", e));
      read_expect(ADDR_ENTRY + 12'(8 * e + 4), 32'hFFFF_FFFF, 32'h0, $sformatf("ENTRY_B(%0d)", e));
    end
  endtask

  // fields that a core reset clears
  task automatic expect_core_cleared();
    read_expect(ADDR_STATUS, 32'hFFFF_000E, 32'h0, "STATUS[31:16], [3:1]");
    read_expect(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR");
    read_expect(ADDR_WSTALL, 32'hFFFF_FFFF, 32'h0, "WSTALL");
    read_expect(ADDR_WWAIT, 32'hFFFF_FFFF, 32'h0, "WWAIT");
  endtask

  // ===========================================================================
  // Requests held through a reset
  // ===========================================================================

  // A first beat and a strobe for the core, a PILOT write and a STATUS read
  // for the register port. None may be taken while its logic is in reset, and
  // all are withdrawn on the cycle in which the port rises.
  task automatic offer_core();
    s_axis_tdata  = 64'hA5C3_0F96_5A3C_F069;
    s_axis_tuser  = 5'b1_0000;
    s_axis_tlast  = 1'b1;
    s_axis_tvalid = 1'b1;
    sym_strobe    = 1'b1;
  endtask

  task automatic withdraw_core();
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    sym_strobe    = 1'b0;
  endtask

  task automatic offer_cfg(bit [31:0] pilot);
    s_axil_awaddr  = ADDR_PILOT;
    s_axil_wdata   = pilot;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_araddr  = ADDR_STATUS;
    s_axil_arvalid = 1'b1;
  endtask

  task automatic withdraw_cfg();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // Waits until the last reset window has closed and one more cycle of each
  // clock has passed.
  task automatic settle();
    repeat (2 * (END_EDGES + 2)) core_step();
    if (core_held() || cfg_held())
      fail("a reset window is still open after the settle time");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] status;

    // Power-up, both resets together at their minimum length from time zero
    offer_core();
    offer_cfg(32'h0000_002A);
    repeat (2 * CFG_RESET_CYCLES) core_step();
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    withdraw_core();
    withdraw_cfg();
    settle();
    if (!core_armed || !cfg_armed)
      fail("the power-up reset never took effect by the bench's count");
    expect_cfg_cleared();
    expect_core_cleared();

    // Core reset alone at its minimum length
    phase = "core reset alone";
    core_step();
    core_rst_n = 1'b0;
    offer_core();
    repeat (CORE_RESET_CYCLES) core_step();
    core_rst_n = 1'b1;
    withdraw_core();
    settle();
    expect_core_cleared();

    // cfg reset alone at its minimum length, with the shadow written first
    phase = "cfg reset alone";
    write_expect(ADDR_PILOT, 32'h0000_0015);
    write_expect(ADDR_ENTRY + 12'h028, 32'h8543_0123);
    write_expect(ADDR_ENTRY + 12'h02C, 32'h0000_0ABC);
    read_expect(ADDR_PILOT, 32'hFFFF_FFFF, 32'h0000_0015, "PILOT before the cfg reset");
    cfg_step();
    cfg_rst_n = 1'b0;
    offer_cfg(32'h0000_007F);
    repeat (2 * CFG_RESET_CYCLES) core_step();
    cfg_rst_n = 1'b1;
    withdraw_cfg();
    settle();
    expect_cfg_cleared();

    // Long core reset: STATUS[1] set, and a commit held until the reset ends
    phase = "long core reset";
    core_step();
    core_rst_n = 1'b0;
    repeat (2 * (TAKE_EDGES + 2)) core_step();
    axil_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h, core in reset [1] not set", status));
    commit_held = 1'b1;
    fork
      write_expect(ADDR_COMMIT, 32'h0000_0001);
      begin
        while (core_low_edges < LONG_RESET_CYCLES)
          core_step();
        core_rst_n = 1'b1;
        repeat (END_EDGES) core_step();
        commit_held = 1'b0;
      end
    join
    settle();
    read_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS[1:0] after the held commit");
    expect_core_cleared();

    // Idle
    phase = "idle";
    repeat (IDLE_CYCLES) core_step();

    $display("checked %0d cycles, %0d failures", checked, failures);
    if (failures != 0)
      $fatal(1, "RESET FAIL");
    $display("RESET PASS");
    $finish;
  end

endmodule
