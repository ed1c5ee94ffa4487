// =============================================================================
// scan_shift_tb.sv : shift of every scan chain in the netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  Chains     = 16;
  localparam int  Margin     = 256;
  localparam real HalfPeriod = 5.0;

  logic              core_clk = 1'b0;
  logic              cfg_clk  = 1'b0;
  logic              scan_en  = 1'b1;
  logic [Chains-1:0] scan_in  = '0;
  wire  [Chains-1:0] scan_out;

  // Functional inputs stay low, because a flop in shift takes only SI.
  tmap dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b0),
    .cfg_rst_n      (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tready  (),
    .m_axis_tready  (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .sym_strobe     (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awready (),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wready  (),
    .s_axil_bvalid  (),
    .s_axil_bresp   (),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arready (),
    .s_axil_rvalid  (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rready  (1'b0)
  );

  int unsigned length   [Chains];
  int unsigned state    [Chains];
  bit          sent     [Chains][$];
  int unsigned checked  [Chains];
  int unsigned mismatch [Chains];

  // Xorshift per chain, seeded by its index, so that crossed chains show.
  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int unsigned cycles;
    int unsigned longest;
    int          failed;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      longest     = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9e37_79b9 ^ (chain + 1);
    end
    cycles = longest + Margin;

    // Shift
    // scan_in changes with the falling edge and scan_out is read there, half a
    // cycle clear of the rising edge on which every flop shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      #(HalfPeriod);
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #(HalfPeriod);
      core_clk = 1'b0;
      cfg_clk  = 1'b0;

      // Every stage stores the complement of its SI into QN, so a chain of odd
      // length returns the pattern inverted.
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          bit expected;
          expected = sent[chain][cycle + 1 - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatch[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatch[chain]++;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d  length %5d  checked %5d  mismatches %5d", chain, length[chain], checked[chain], mismatch[chain]);
      if (mismatch[chain] != 0 || checked[chain] < Margin) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift FAIL: %0d of %0d chains", failed, Chains);
    end
    $display("scan shift PASS: %0d chains", Chains);
    $finish;
  end

endmodule
