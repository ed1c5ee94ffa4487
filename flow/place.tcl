# ==============================================================================
# place.tcl : global placement, design repair and legalisation
# ==============================================================================

source flow/setup.tcl
source flow/eco_headroom.tcl

set out_dir [file dirname $::env(LAYOUT_OUT)]
set block   [ord::get_db_block]

# ==============================================================================
# Global placement
# ==============================================================================

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl

# ==============================================================================
# Clock gates
# ==============================================================================

# Global placement leaves out the gated clock nets, which are too wide, so
# a gate lands wherever its enable pulls it. Each gate is moved to the
# middle of the pins it clocks before legalisation.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}

# ==============================================================================
# Ports and electrical repair
# ==============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan_en is held by case analysis but drives every scan flop, so it gets
# its buffer tree here.
repair_design -case_ports

# Setup repair with ideal clocks, so that the placed slack shows what the
# floorplan allows rather than the first sizing.
repair_timing -setup

# ==============================================================================
# Legalisation
# ==============================================================================

detailed_placement
check_placement -verbose

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $out_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.txt

# Cells as placed, without taps and endcaps, and the SLVT share of them.
# Utilisation counts cells, taps and macros over the core.
set used_area  0.0
set cell_count 0
set slvt_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[string match SDFH* $name]} {
    incr flop_count
  }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $out_dir/place.txt w]
puts $report [format "%-24s %12s" item value]
puts $report [format "%-24s %12.1f" setup_wns_ps   [sta::worst_slack -max]]
puts $report [format "%-24s %12.1f" setup_tns_ps   [sta::total_negative_slack -max]]
puts $report [format "%-24s %12d"   cells          $cell_count]
puts $report [format "%-24s %12d"   scan_flops     $flop_count]
puts $report [format "%-24s %12.1f" slvt_pct       [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "%-24s %12.1f" utilisation_pct [expr {100.0 * $used_area / $core_area}]]
close $report

write_db      $::env(LAYOUT_OUT)
write_def     [file rootname $::env(LAYOUT_OUT)].def
write_verilog $out_dir/tmap.v
