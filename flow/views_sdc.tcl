# ==============================================================================
# views_sdc.tcl : constraints of one mode as timed on the routed block
# ==============================================================================

source flow/settings.tcl

# ==============================================================================
# Libraries, design and parasitics
# ==============================================================================

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $macro_lib
read_liberty -corner fast $macro_lib

read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
read_spef -corner fast $::env(VIEWS_FAST_SPEF)

# ==============================================================================
# Constraints
# ==============================================================================

# The port budgets are resolved here to offsets from the register nearest the
# mean clock arrival at both corners, so that the written file needs no
# helper of the sign-off setup.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc $::env(VIEWS_SDC_OUT)
