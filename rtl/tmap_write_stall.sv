// =============================================================================
// tmap_write_stall.sv : write-waiting flags and WSTALL counter
// =============================================================================

module tmap_write_stall
  import tmap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic [BANKS-1:0]      wr_req,
  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][3:0] lane_bank,

  output logic [BANKS-1:0]      write_waiting,
  output logic [15:0]           wstall_count
);

  logic [BANKS-1:0] bank_read;
  logic             refused;
  logic             leaf_enable;
  logic             leaf_clk;

  logic [BANKS-1:0] write_waiting_q;
  logic             refused_q;
  logic [15:0]      wstall_count_q;

  // ===========================================================================
  // Refused writes
  // ===========================================================================

  always_comb begin
    bank_read = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_req[i]) begin
        bank_read[lane_bank[i]] = 1'b1;
      end
    end
    refused = |(wr_req & bank_read);
  end

  // ===========================================================================
  // Shared leaf
  // ===========================================================================

  // Every register below keeps its value by its own logic when idle, so the
  // enable can be widened later without a change of function.
  assign leaf_enable = (|wr_req) | (|write_waiting_q) | rst;

  tmap_clock_gate u_gate (
    .clk         (clk),
    .enable      (leaf_enable),
    .test_enable (test_enable),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    if (rst) begin
      write_waiting_q <= '0;
      refused_q       <= 1'b0;
      wstall_count_q  <= '0;
    end else begin
      write_waiting_q <= wr_req;
      refused_q       <= refused;
      if (refused_q && (wstall_count_q != 16'hFFFF)) begin
        wstall_count_q <= wstall_count_q + 16'd1;
      end
    end
  end

  assign write_waiting = write_waiting_q;
  assign wstall_count  = wstall_count_q;

endmodule
