# ==============================================================================
# synth.tcl : gatesyn synthesis of the tone mapper
# ==============================================================================

source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# Slow corner only, macro last, since the first file sets the units.
read_liberty {*}$slow_libs
read_liberty $macro_lib
read_lef $tech_lef {*}$cell_lefs $macro_lef
set_dont_use $synth_dont_use

# ==============================================================================
# Design rules
# ==============================================================================

# Registers keep their names and polarity, and constant or equal ones stay,
# because the sign-off RTL check pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ==============================================================================
# Read and constrain
# ==============================================================================

# Modules are optimised across their borders, but each cell keeps the path
# of its module, so cells can be counted by unit.
set_keep_hierarchy -all -across

read_rtl -top $design_top -parameter LANES=$design_lanes {*}$::env(RTL_FILES)
link_design $design_top

# The constraints source the sign-off helper, so its folder is opened to them.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Bank and lane clock gates are instantiated and must stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ==============================================================================
# Synthesize
# ==============================================================================

synthesize -effort $synth_effort -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/$design_top.v
write_register_record $out_dir/registers.txt

report_results              > $out_dir/results.txt
report_estimate             > $out_dir/estimate.txt
report_cell_usage -flat     > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt

# ==============================================================================
# Cells by unit
# ==============================================================================

# A unit is the top-level instance without its index, and for a generate
# block the instance inside it (g_bank.u_gather); cells of the top itself
# count as top.
set unit_count [dict create]
set unit_area  [dict create]
set slvt_count 0
set cell_count 0
set netlist [open $out_dir/$design_top.v r]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> ref name]} {
    continue
  }
  set levels [split $name .]
  set unit top
  if {[llength $levels] > 1} {
    regsub {\[\d+\]$} [lindex $levels 0] {} unit
    if {[string match g_* $unit] && [llength $levels] > 2} {
      append unit . [regsub {\[\d+\]$} [lindex $levels 1] {}]
    }
  }
  if {![dict exists $unit_count $unit]} {
    dict set unit_count $unit 0
    dict set unit_area  $unit 0.0
  }
  dict incr unit_count $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property [get_lib_cells $ref] area]}]
  if {[string match *_ASAP7_75t_SL $ref]} {
    incr slvt_count
  }
  incr cell_count
}
close $netlist

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-24s %10s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_count]] {
  puts $report [format "%-24s %10d %12.1f" $unit [dict get $unit_count $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-24s %10d" total $cell_count]
puts $report [format "%-24s %10d %11.1f%%" slvt $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
close $report
