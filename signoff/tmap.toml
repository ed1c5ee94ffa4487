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
