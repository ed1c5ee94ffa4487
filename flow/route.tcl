# ==============================================================================
# route.tcl : global routing, repair and detailed routing
# ==============================================================================

source flow/corners.tcl

set out_dir [file dirname $::env(LAYOUT_OUT)]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/eco_headroom.tcl

# ==============================================================================
# Global routing
# ==============================================================================

# The router stops with an error on any overflow that it cannot remove, so a
# congested run never reaches detailed routing.
global_route -guide_file $out_dir/route.guide \
  -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing

set report [open $out_dir/route_global.txt w]
puts $report [format "%-24s %12s %12s" item slow fast]
puts $report [format "%-24s %12.1f %12.1f" setup_wns_ps \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast]]
puts $report [format "%-24s %12.1f %12.1f" hold_wns_ps \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
close $report

# ==============================================================================
# Repair on global routes
# ==============================================================================

global_route -start_incremental
set cfg_delay_cells [balance_cfg_tree -global_routing]
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set report [open $out_dir/route_global.txt a]
puts $report [format "%-24s %12.1f %12.1f" repaired_setup_wns_ps \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast]]
puts $report [format "%-24s %12.1f %12.1f" repaired_hold_wns_ps \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
close $report

# Detailed routing is only worth its hour when setup between registers and
# ports is nearly met. The reset bound is reported by the final stage.
foreach clock {core_clk cfg_clk} {
  set path [find_timing_paths -path_delay max -path_group $clock -corner slow]
  set setup_wns [get_property $path slack]
  if {$setup_wns < $route_setup_floor} {
    error "$clock setup WNS of [format %.1f $setup_wns] ps on global routes is below $route_setup_floor ps"
  }
}

write_db [file rootname $::env(LAYOUT_OUT)]_global.odb

# ==============================================================================
# Antennas
# ==============================================================================

# The kit has no antenna rules, so the check is expected to find nothing.
set antenna_global [check_antennas -report_file $out_dir/antenna_global.txt]

# ==============================================================================
# Detailed routing
# ==============================================================================

detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -verbose 1

# ==============================================================================
# Repair on extracted parasitics
# ==============================================================================

# The SRAM read wires to the hub come out of extraction up to twice as slow
# as on global routes, and the rerouting that follows a repair moves some of
# them again (run r22 lost 26 ps that way). Repair and rerouting therefore
# alternate on extracted wires until a round starts with both checks met.
set stem [file rootname $::env(LAYOUT_OUT)]
set cells_before_eco [llength [$block getInsts]]

for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $stem.spef
  read_spef -corner slow $stem.spef
  read_spef -corner fast $stem.spef

  set setup_wns [sta::worst_slack -max -corner slow]
  set hold_wns  [sta::worst_slack -min -corner fast]
  set report [open $out_dir/route_global.txt a]
  puts $report [format "%-24s %12.1f %12.1f" extracted_${round}_setup_wns_ps \
    $setup_wns [sta::worst_slack -max -corner fast]]
  puts $report [format "%-24s %12.1f %12.1f" extracted_${round}_hold_wns_ps \
    [sta::worst_slack -min -corner slow] $hold_wns]
  close $report

  if {$round > 1 && $setup_wns >= $route_eco_setup_margin && $hold_wns >= 0} {
    break
  }
  if {$round > $route_eco_rounds} {
    puts "route: setup [format %.1f $setup_wns] ps and hold [format %.1f $hold_wns] ps after $route_eco_rounds rounds of repair"
    break
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $route_eco_setup_margin
  repair_timing -hold  -hold_margin  $hold_margin

  # The scan_en tree is repaired last, on the routed wires, with its case
  # lifted. Held, it shows a nominal slew and keeps its overloaded buffers.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  detailed_placement
  global_route -end_incremental

  detailed_route -output_drc $out_dir/route_drc.rpt \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -verbose 1
}
set eco_rounds [expr {$round - 1}]
set eco_cells  [expr {[llength [$block getInsts]] - $cells_before_eco}]

set antenna_detailed [check_antennas -report_file $out_dir/antenna.txt]

# ==============================================================================
# Violations at the SRAM pins
# ==============================================================================

# Each marker of the router's report is counted, and those within a micron
# of an SRAM's pin edge are counted apart, since pin access there is the
# usual failure.
set sram_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    set edge_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    lappend sram_edges [list $edge_x [$box yMin] [$box yMax]]
  }
}

set router_markers 0
set sram_pin_markers 0
set drc_file [open $out_dir/route_drc.rpt r]
while {[gets $drc_file line] >= 0} {
  if {![regexp {(?:bbox|bounds)\s*[:=]\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)} $line -> llx lly urx ury]} {
    continue
  }
  incr router_markers
  set x [expr {($llx + $urx) / 2.0 * $dbu}]
  set y [expr {($lly + $ury) / 2.0 * $dbu}]
  foreach edge $sram_edges {
    lassign $edge edge_x edge_lly edge_ury
    if {abs($x - $edge_x) < $dbu && $y >= $edge_lly && $y <= $edge_ury} {
      incr sram_pin_markers
      break
    }
  }
}
close $drc_file

# ==============================================================================
# Reports
# ==============================================================================

set report [open $out_dir/route.txt w]
puts $report [format "%-24s %12s" item value]
puts $report [format "%-24s %12d" cfg_delay_cells  $cfg_delay_cells]
puts $report [format "%-24s %12d" eco_rounds       $eco_rounds]
puts $report [format "%-24s %12d" eco_cells        $eco_cells]
puts $report [format "%-24s %12d" router_markers   $router_markers]
puts $report [format "%-24s %12d" sram_pin_markers $sram_pin_markers]
puts $report [format "%-24s %12d" antenna_global   $antenna_global]
puts $report [format "%-24s %12d" antenna_detailed $antenna_detailed]
puts $report [format "%-24s %12d" instances        [llength [$block getInsts]]]
close $report

write_db $::env(LAYOUT_OUT)
