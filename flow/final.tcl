# ==============================================================================
# final.tcl : fill, final database, netlist and extracted timing
# ==============================================================================

source flow/corners.tcl

set out_dir [file dirname $::env(LAYOUT_OUT)]
set stem    [file rootname $::env(LAYOUT_OUT)]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# ==============================================================================
# Fill
# ==============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================================
# Final database and netlist
# ==============================================================================

# The router's patches are lost once the parasitics are extracted, so the
# layout is written first.
write_db      $::env(LAYOUT_OUT)
write_def     $stem.def
write_verilog -remove_cells $fill_cells $stem.v

# ==============================================================================
# Extracted parasitics
# ==============================================================================

# The kit has one set of rules. The SPEF is read for each corner by name, so
# that the fast corner is not left on the first reading.
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem.spef
read_spef -corner slow $stem.spef
read_spef -corner fast $stem.spef

# ==============================================================================
# Reports
# ==============================================================================

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/final_hold.txt

# The limits are checked with scan_en free, as a held net hides its slew.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.txt
set_case_analysis 0 [get_ports scan_en]

report_clock_skew       > $out_dir/final_clocks.txt
report_clock_skew -hold >> $out_dir/final_clocks.txt

# Cells as routed, without taps, fill and macros.
set cell_count 0
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  if {[$master isFiller]} {
    incr fill_count
    continue
  }
  incr cell_count
}

set report [open $out_dir/final.txt w]
puts $report [format "%-28s %12s %12s" item slow fast]
foreach side {max min} kind {setup hold} {
  puts $report [format "%-28s %12.1f %12.1f" ${kind}_wns_ps \
    [sta::worst_slack -$side -corner slow] [sta::worst_slack -$side -corner fast]]
  puts $report [format "%-28s %12.1f %12.1f" ${kind}_tns_ps \
    [sta::total_negative_slack -$side -corner slow] [sta::total_negative_slack -$side -corner fast]]
}
foreach clock {core_clk cfg_clk} {
  set slow_path [find_timing_paths -path_delay max -path_group $clock -corner slow]
  set fast_path [find_timing_paths -path_delay max -path_group $clock -corner fast]
  puts $report [format "%-28s %12.1f %12.1f" ${clock}_setup_wns_ps \
    [get_property $slow_path slack] [get_property $fast_path slack]]
  puts $report [format "%-28s %12.1f %12.1f" ${clock}_mean_latency_ps \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
puts $report [format "%-28s %12d" cells      $cell_count]
puts $report [format "%-28s %12d" fill_cells $fill_count]
close $report
