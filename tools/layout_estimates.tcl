# ==============================================================================
# layout_estimates.tcl : laypnr wire estimates from the extraction rules
# ==============================================================================

# Without the rules, placed and routed estimates put the SRAM read wires at
# half the delay that extraction finds.
set_extraction_rules_file -flow $rcx_rules
