// =============================================================================
// tmap_sram.sv : tone buffer bank with its clock gate
// =============================================================================

module tmap_sram
  import tmap_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable_clock,
  input  logic                 test_enable,
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  logic                 bank_clk;
  logic [SRAM_BITS-1:0] read_word;

  tmap_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_clock),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // upper 64 bits unused, written as zero
  fakeram7_256x256 u_ram (
    .clk     (bank_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({{(SRAM_BITS-WORD_BITS){1'b0}}, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[WORD_BITS-1:0];

endmodule
