# ==============================================================================
# tmap.toml : sign-off configuration of the base revision
# ==============================================================================

include = ["signoff/tmap.limits.toml", "signoff/tmap_common.toml", "signoff/coverage.toml"]
design  = "design.json"

# ==============================================================================
# Files
# ==============================================================================

[files]
synth = "build/synth/tmap.v"
def   = "build/final/6_final.def"
gds   = "build/final/6_final.gds"

# ==============================================================================
# Hand-off views
# ==============================================================================

# The committed abstract, timing models and pin list equal a fresh build.
[[rebuilt]]
committed = "views/base/*.lef"
built     = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built     = "build/views/base/*.lib"

[[rebuilt]]
committed = "views/base/*_pins.txt"
built     = "build/views/base/*_pins.txt"

# ==============================================================================
# Faults of the project's own checks
# ==============================================================================

# Four-state reset simulation, each reset port cut from its synchronizer
[[fault]]
name    = "reset_sim_no_cfg_reset"
patch   = "tests/faults/no_cfg_reset.patch"
command = "make reset-sim"
says    = "FAIL  four-state start"

[[fault]]
name    = "reset_sim_no_core_reset"
patch   = "tests/faults/no_core_reset.patch"
command = "make reset-sim"
says    = "FAIL  four-state start"

# Scan shift of the routed netlist, chain 5 cut at its first flop. The odb is
# not rebuilt, because the check reads only the netlist and the chain list.
[[fault]]
name    = "scan_shift_broken_chain"
build   = "python3 tests/faults/damage_layout.py break-chain --chain 5"
command = "make -o build/final/6_final.odb scan-shift"
says    = "scan shift FAIL: 1 of 16 chains"
needs   = ["build/final/6_final.v", "build/place/scan_chains.txt"]

# Floorplan check on the placed DEF, one macro mirrored about the x axis and
# one west pin moved to the north edge
[[fault]]
name    = "floorplan_macro_mirrored"
build   = "python3 tests/faults/damage_layout.py mirror-macro --macro g_bank[10].u_sram.u_ram --orient FS"
command = "make -o build/place/3_place.odb check-floorplan"
says    = "FAIL  macro_orient"
needs   = ["build/place/3_place.def"]

[[fault]]
name    = "floorplan_north_pin"
build   = "python3 tests/faults/damage_layout.py north-pin --pin s_axis_tdata[0]"
command = "make -o build/place/3_place.odb check-floorplan"
says    = "FAIL  north_edge"
needs   = ["build/place/3_place.def"]

# Floorplan check on the placed DEF, two tone bits of the east row crossed
[[fault]]
name    = "floorplan_pin_order"
build   = "python3 tests/faults/damage_layout.py swap-pins --pins m_axis_tdata[3] m_axis_tdata[4]"
command = "make -o build/place/3_place.odb check-floorplan"
says    = "FAIL  pin_order"
needs   = ["build/place/3_place.def"]

# Latency bench, one more register stage in every lane
[[fault]]
name    = "latency_extra_stage"
patch   = "tests/faults/extra_lane_stage.patch"
command = "make latency"
says    = "most 12 cycles from grant to port"

[[fault]]
name    = "floorplan_macro_to_hub"
build   = "python3 tests/faults/damage_layout.py mirror-macro --macro g_bank[10].u_sram.u_ram --orient FN"
command = "make -o build/place/3_place.odb check-floorplan"
says    = "FAIL  macro_pairs"
needs   = ["build/place/3_place.def"]

# Bench, the table taking a pending commit at once into the copy that the
# parser reads, which the working copy assertion must catch
[[fault]]
name    = "bench_load_during_parse"
patch   = "tests/faults/commit_during_parse.patch"
command = "make bench BENCH_ONLY=test=table,boundary"
says    = "COPY HOLD FAIL working copy 1 changed while its symbol is parsed"

# Bench, a closing symbol marked written once either its parse or its tone bus
# and gathers have drained, which the strobes at the written mark must catch
[[fault]]
name    = "bench_close_before_write"
patch   = "tests/faults/close_before_write.patch"
command = "make bench BENCH_ONLY=test=underrun"
says    = "LDPC user, strobe 8 edges after the last beat"
