// =============================================================================
// tmap_arbiter.sv : bank grant and SRAM pin drive
// =============================================================================

module tmap_arbiter
  import tmap_pkg::*;
#(
  parameter int LANES = 4,
  parameter int BANK  = 0
) (
  input  logic                  rst,

  // request registers from the window
  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][3:0] lane_bank,
  input  logic [LANES-1:0][7:0] lane_addr,

  // full word of the gather
  input  logic                  wr_req,
  input  logic [7:0]            wr_addr,
  input  logic [WORD_BITS-1:0]  wr_data,
  output logic                  wr_grant,

  // SRAM pins
  output logic                  ce,
  output logic                  we,
  output logic [7:0]            addr,
  output logic [WORD_BITS-1:0]  wdata,
  output logic                  enable_clock
);

  localparam logic [3:0] BANK_INDEX = 4'(BANK);

  logic [LANES-1:0] hit;
  logic [LANES-1:0] first_hit;
  logic             read;
  logic [7:0]       read_addr;

  // lowest requesting lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      hit[i] = lane_req[i] && (lane_bank[i] == BANK_INDEX);
    end
    first_hit = hit & ~(hit - LANES'(1));
    read      = |hit;
    read_addr = '0;
    for (int i = 0; i < LANES; i++) begin
      read_addr = read_addr | (lane_addr[i] & {8{first_hit[i]}});
    end
  end

  // a read always wins over the waiting write
  assign ce           = read | wr_req;
  assign we           = ~read & wr_req;
  assign addr         = read ? read_addr : wr_addr;
  assign wdata        = wr_data;
  assign wr_grant     = ~read & wr_req;
  assign enable_clock = read | wr_req | rst;

endmodule
