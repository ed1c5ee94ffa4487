# ==============================================================================
# tmap_common.toml : sign-off settings of both revisions
# ==============================================================================

related_clocks = [["core_clk", "cfg_clk"]]

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "fakeram7_256x256"

# ==============================================================================
# Ports
# ==============================================================================

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Functional ports are held while the chains shift, and each keeps at least
# the shortest functional budget there.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]

# ready of the coded bits
[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 0.240]

# ready of the tones
[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 0.340]

# scan ports in functional mode, where they carry nothing; the budget of the
# coded bits, which the cfg_clk chains' 610 ps also meets
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.240]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.240]

# scan chains while shifting
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

# ==============================================================================
# Crossings and inserted logic
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into the two-stage synchronizer of its own clock"

# ==============================================================================
# Structure
# ==============================================================================

# Registers are word-aligned, so the byte offset of an address is not read,
# and the bits that no register field holds are not stored.
[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
          "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[28]", "s_axil_wdata[29]"]
reason = "byte offsets of word-aligned registers, and ENTRY_A bits that hold no field"

# Every read is answered OKAY, unmapped addresses reading zero.
[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp"]
reason = "the register file answers every read with OKAY"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ==============================================================================
# Power
# ==============================================================================

# Bumps of 16 um stand on a 32.4 um grid, three M9 strap pitches, with VDD
# and VSS alternating along every row and column. Each rail's nearest bumps
# are then 45.8 um apart. The grid's M9 straps are 1.6 um wide on a 10.8 um
# pitch, VSS centred 2.0 um and VDD 7.4 um east of the core origin, and every
# pad is centred between a VSS and a VDD strap, 2.7 um from each. A pad feeds
# its rail at three points on its own strap, at its centre and 6 um north and
# south of it. The core of 328.104 x 273.51 um, frozen at RTL freeze, stands
# at (2.16, 2.16) um in the die. Columns stand at x = 17.66 + 32.4 i (i = 0
# to 9) and rows at y = 18.36 + 32.4 j (j = 0 to 7), VDD where i + j is even,
# which are all the bumps over the die.
[power]
sources.VDD = [
  # row 0
  ["M9",  20.36,  12.36], ["M9",  20.36,  18.36], ["M9",  20.36,  24.36],
  ["M9",  85.16,  12.36], ["M9",  85.16,  18.36], ["M9",  85.16,  24.36],
  ["M9", 149.96,  12.36], ["M9", 149.96,  18.36], ["M9", 149.96,  24.36],
  ["M9", 214.76,  12.36], ["M9", 214.76,  18.36], ["M9", 214.76,  24.36],
  ["M9", 279.56,  12.36], ["M9", 279.56,  18.36], ["M9", 279.56,  24.36],
  # row 1
  ["M9",  52.76,  44.76], ["M9",  52.76,  50.76], ["M9",  52.76,  56.76],
  ["M9", 117.56,  44.76], ["M9", 117.56,  50.76], ["M9", 117.56,  56.76],
  ["M9", 182.36,  44.76], ["M9", 182.36,  50.76], ["M9", 182.36,  56.76],
  ["M9", 247.16,  44.76], ["M9", 247.16,  50.76], ["M9", 247.16,  56.76],
  ["M9", 311.96,  44.76], ["M9", 311.96,  50.76], ["M9", 311.96,  56.76],
  # row 2
  ["M9",  20.36,  77.16], ["M9",  20.36,  83.16], ["M9",  20.36,  89.16],
  ["M9",  85.16,  77.16], ["M9",  85.16,  83.16], ["M9",  85.16,  89.16],
  ["M9", 149.96,  77.16], ["M9", 149.96,  83.16], ["M9", 149.96,  89.16],
  ["M9", 214.76,  77.16], ["M9", 214.76,  83.16], ["M9", 214.76,  89.16],
  ["M9", 279.56,  77.16], ["M9", 279.56,  83.16], ["M9", 279.56,  89.16],
  # row 3
  ["M9",  52.76, 109.56], ["M9",  52.76, 115.56], ["M9",  52.76, 121.56],
  ["M9", 117.56, 109.56], ["M9", 117.56, 115.56], ["M9", 117.56, 121.56],
  ["M9", 182.36, 109.56], ["M9", 182.36, 115.56], ["M9", 182.36, 121.56],
  ["M9", 247.16, 109.56], ["M9", 247.16, 115.56], ["M9", 247.16, 121.56],
  ["M9", 311.96, 109.56], ["M9", 311.96, 115.56], ["M9", 311.96, 121.56],
  # row 4
  ["M9",  20.36, 141.96], ["M9",  20.36, 147.96], ["M9",  20.36, 153.96],
  ["M9",  85.16, 141.96], ["M9",  85.16, 147.96], ["M9",  85.16, 153.96],
  ["M9", 149.96, 141.96], ["M9", 149.96, 147.96], ["M9", 149.96, 153.96],
  ["M9", 214.76, 141.96], ["M9", 214.76, 147.96], ["M9", 214.76, 153.96],
  ["M9", 279.56, 141.96], ["M9", 279.56, 147.96], ["M9", 279.56, 153.96],
  # row 5
  ["M9",  52.76, 174.36], ["M9",  52.76, 180.36], ["M9",  52.76, 186.36],
  ["M9", 117.56, 174.36], ["M9", 117.56, 180.36], ["M9", 117.56, 186.36],
  ["M9", 182.36, 174.36], ["M9", 182.36, 180.36], ["M9", 182.36, 186.36],
  ["M9", 247.16, 174.36], ["M9", 247.16, 180.36], ["M9", 247.16, 186.36],
  ["M9", 311.96, 174.36], ["M9", 311.96, 180.36], ["M9", 311.96, 186.36],
  # row 6
  ["M9",  20.36, 206.76], ["M9",  20.36, 212.76], ["M9",  20.36, 218.76],
  ["M9",  85.16, 206.76], ["M9",  85.16, 212.76], ["M9",  85.16, 218.76],
  ["M9", 149.96, 206.76], ["M9", 149.96, 212.76], ["M9", 149.96, 218.76],
  ["M9", 214.76, 206.76], ["M9", 214.76, 212.76], ["M9", 214.76, 218.76],
  ["M9", 279.56, 206.76], ["M9", 279.56, 212.76], ["M9", 279.56, 218.76],
  # row 7
  ["M9",  52.76, 239.16], ["M9",  52.76, 245.16], ["M9",  52.76, 251.16],
  ["M9", 117.56, 239.16], ["M9", 117.56, 245.16], ["M9", 117.56, 251.16],
  ["M9", 182.36, 239.16], ["M9", 182.36, 245.16], ["M9", 182.36, 251.16],
  ["M9", 247.16, 239.16], ["M9", 247.16, 245.16], ["M9", 247.16, 251.16],
  ["M9", 311.96, 239.16], ["M9", 311.96, 245.16], ["M9", 311.96, 251.16],
]
sources.VSS = [
  # row 0
  ["M9",  47.36,  12.36], ["M9",  47.36,  18.36], ["M9",  47.36,  24.36],
  ["M9", 112.16,  12.36], ["M9", 112.16,  18.36], ["M9", 112.16,  24.36],
  ["M9", 176.96,  12.36], ["M9", 176.96,  18.36], ["M9", 176.96,  24.36],
  ["M9", 241.76,  12.36], ["M9", 241.76,  18.36], ["M9", 241.76,  24.36],
  ["M9", 306.56,  12.36], ["M9", 306.56,  18.36], ["M9", 306.56,  24.36],
  # row 1
  ["M9",  14.96,  44.76], ["M9",  14.96,  50.76], ["M9",  14.96,  56.76],
  ["M9",  79.76,  44.76], ["M9",  79.76,  50.76], ["M9",  79.76,  56.76],
  ["M9", 144.56,  44.76], ["M9", 144.56,  50.76], ["M9", 144.56,  56.76],
  ["M9", 209.36,  44.76], ["M9", 209.36,  50.76], ["M9", 209.36,  56.76],
  ["M9", 274.16,  44.76], ["M9", 274.16,  50.76], ["M9", 274.16,  56.76],
  # row 2
  ["M9",  47.36,  77.16], ["M9",  47.36,  83.16], ["M9",  47.36,  89.16],
  ["M9", 112.16,  77.16], ["M9", 112.16,  83.16], ["M9", 112.16,  89.16],
  ["M9", 176.96,  77.16], ["M9", 176.96,  83.16], ["M9", 176.96,  89.16],
  ["M9", 241.76,  77.16], ["M9", 241.76,  83.16], ["M9", 241.76,  89.16],
  ["M9", 306.56,  77.16], ["M9", 306.56,  83.16], ["M9", 306.56,  89.16],
  # row 3
  ["M9",  14.96, 109.56], ["M9",  14.96, 115.56], ["M9",  14.96, 121.56],
  ["M9",  79.76, 109.56], ["M9",  79.76, 115.56], ["M9",  79.76, 121.56],
  ["M9", 144.56, 109.56], ["M9", 144.56, 115.56], ["M9", 144.56, 121.56],
  ["M9", 209.36, 109.56], ["M9", 209.36, 115.56], ["M9", 209.36, 121.56],
  ["M9", 274.16, 109.56], ["M9", 274.16, 115.56], ["M9", 274.16, 121.56],
  # row 4
  ["M9",  47.36, 141.96], ["M9",  47.36, 147.96], ["M9",  47.36, 153.96],
  ["M9", 112.16, 141.96], ["M9", 112.16, 147.96], ["M9", 112.16, 153.96],
  ["M9", 176.96, 141.96], ["M9", 176.96, 147.96], ["M9", 176.96, 153.96],
  ["M9", 241.76, 141.96], ["M9", 241.76, 147.96], ["M9", 241.76, 153.96],
  ["M9", 306.56, 141.96], ["M9", 306.56, 147.96], ["M9", 306.56, 153.96],
  # row 5
  ["M9",  14.96, 174.36], ["M9",  14.96, 180.36], ["M9",  14.96, 186.36],
  ["M9",  79.76, 174.36], ["M9",  79.76, 180.36], ["M9",  79.76, 186.36],
  ["M9", 144.56, 174.36], ["M9", 144.56, 180.36], ["M9", 144.56, 186.36],
  ["M9", 209.36, 174.36], ["M9", 209.36, 180.36], ["M9", 209.36, 186.36],
  ["M9", 274.16, 174.36], ["M9", 274.16, 180.36], ["M9", 274.16, 186.36],
  # row 6
  ["M9",  47.36, 206.76], ["M9",  47.36, 212.76], ["M9",  47.36, 218.76],
  ["M9", 112.16, 206.76], ["M9", 112.16, 212.76], ["M9", 112.16, 218.76],
  ["M9", 176.96, 206.76], ["M9", 176.96, 212.76], ["M9", 176.96, 218.76],
  ["M9", 241.76, 206.76], ["M9", 241.76, 212.76], ["M9", 241.76, 218.76],
  ["M9", 306.56, 206.76], ["M9", 306.56, 212.76], ["M9", 306.56, 218.76],
  # row 7
  ["M9",  14.96, 239.16], ["M9",  14.96, 245.16], ["M9",  14.96, 251.16],
  ["M9",  79.76, 239.16], ["M9",  79.76, 245.16], ["M9",  79.76, 251.16],
  ["M9", 144.56, 239.16], ["M9", 144.56, 245.16], ["M9", 144.56, 251.16],
  ["M9", 209.36, 239.16], ["M9", 209.36, 245.16], ["M9", 209.36, 251.16],
  ["M9", 274.16, 239.16], ["M9", 274.16, 245.16], ["M9", 274.16, 251.16],
]
