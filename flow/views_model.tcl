# ==============================================================================
# views_model.tcl : parasitics and timing model of one corner
# ==============================================================================

source flow/views_corner.tcl

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit's rules hold one model, so every corner extracts the same values.
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# ==============================================================================
# Timing model
# ==============================================================================

# The constraints come after the parasitics, so that the port budgets count
# from the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name tmap_$corner -cell_name $design_top $::env(VIEWS_LIB)
