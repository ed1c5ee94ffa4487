// =============================================================================
// tmap_reset_tb.sv : known control outputs after reset
// =============================================================================

`timescale 1ps / 1fs

module tmap_reset_tb;

  localparam realtime CORE_HALF     = 338.95;
  localparam int      RESET_CYCLES  = 16;
  localparam int      SETTLE_CYCLES = 4;
  localparam int      CHECK_CYCLES  = 400;
  localparam int      PRINT_LIMIT   = 20;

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

  // ===========================================================================
  // Design under test
  // ===========================================================================

  // Inputs are idle from time zero. The AXI4-Stream and AXI4-Lite ready
  // inputs are held high, so any response the design makes can leave.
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
  // Checks
  // ===========================================================================

  // Valids, readies and scan_out must be 0 or 1 on every cycle, and with idle
  // inputs no valid may rise. A payload (tdata, tuser, tlast, bresp, rdata,
  // rresp) is checked only while its valid is high, and may be X otherwise.
  bit checking = 1'b0;
  int checked  = 0;
  int failures = 0;

  task automatic check_known(string name, logic [255:0] value);
    assert (!$isunknown(value))
    else begin
      failures++;
      if (failures <= PRINT_LIMIT)
        $error("%s has X or Z bits at cycle %0d after release", name, SETTLE_CYCLES + checked);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("scan_out", scan_out);

      // no response without a request
      assert (m_axis_tvalid !== 1'b1 && s_axil_bvalid !== 1'b1 && s_axil_rvalid !== 1'b1)
      else begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $error("a valid is high with idle inputs at cycle %0d after release", SETTLE_CYCLES + checked);
      end

      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdata", m_axis_tdata);
        check_known("m_axis_tuser", m_axis_tuser);
        check_known("m_axis_tlast", m_axis_tlast);
      end
      if (s_axil_bvalid === 1'b1)
        check_known("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1) begin
        check_known("s_axil_rdata", s_axil_rdata);
        check_known("s_axil_rresp", s_axil_rresp);
      end

      checked++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;

    repeat (SETTLE_CYCLES - 1) @(negedge core_clk);
    @(posedge core_clk);
    checking = 1'b1;
    wait (checked == CHECK_CYCLES);
    checking = 1'b0;

    $display("checked %0d cycles from cycle %0d after release, %0d failures",
             checked, SETTLE_CYCLES, failures);
    if (failures != 0)
      $fatal(1, "RESET FAIL");
    $display("RESET PASS");
    $finish;
  end

endmodule
