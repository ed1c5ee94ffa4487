# ==============================================================================
# cts.tcl : clock trees, SRAM clock lead and timing repair
# ==============================================================================

source flow/corners.tcl

set out_dir [file dirname $::env(LAYOUT_OUT)]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

estimate_parasitics -placement

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# long after the registers. Their pins are taken off and hung on the register
# tree by hand below.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> bank
  set iterm [$inst findITerm clk]
  dict set banks $bank [list $inst [$iterm getNet]]
  $iterm disconnect
}

# ==============================================================================
# Trees
# ==============================================================================

set cells_before_tree [instance_count]

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

set tree_cells [expr {[instance_count] - $cells_before_tree}]

# ==============================================================================
# SRAM clocks on the register tree
# ==============================================================================

# Each bank gate moves to the tree net that drives its bank's gather gate,
# one level above the channel registers, and a clock buffer after it drives
# the SRAM pin, whose 25 fF an ICGx1 cannot. The SRAM clock then runs through
# two cells where the channel registers see three, which gives the lead.
# The bank gate is swapped to a faster gate of the same size.
set sram_buffer [lindex $clock_buffers 0]
dict for {bank entry} $banks {
  lassign $entry ram gated_net
  set prefix "g_bank\\\[$bank\\\]"
  set bank_gate   [$block findInst "$prefix.u_sram.u_gate.u_icg"]
  set gather_gate [$block findInst "$prefix.u_gather_gate.u_icg"]
  if {$bank_gate eq "NULL" || $gather_gate eq "NULL"} {
    error "no clock gates found for bank $bank"
  }

  $bank_gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  set tap_net [[$gather_gate findITerm CLK] getNet]
  set gate_clock [$bank_gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $tap_net

  [$ram findITerm clk] connect $gated_net
  set pin_box [[$ram findITerm clk] getBBox]
  insert_buffer -buffer_cell $sram_buffer -net [$gated_net getName] \
    -buffer_name sram_clkbuf_$bank -net_name sram_clk_$bank \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# ==============================================================================
# cfg_clk tree delayed to core_clk
# ==============================================================================

set cfg_delay_cells [balance_cfg_tree -placement]

# The port budgets take their reference pins from the finished trees.
read_sdc $::env(FUNC_SDC)
source flow/eco_headroom.tcl
estimate_parasitics -placement
detailed_placement

set report [open $out_dir/cts_tree.txt w]
puts $report [format "%-32s %12s %12s" item slow fast]
foreach clock {core_clk cfg_clk} {
  puts $report [format "%-32s %12.1f %12.1f" ${clock}_mean_latency_ps \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
puts $report [format "%-32s %12d" tree_cells       $tree_cells]
puts $report [format "%-32s %12d" cfg_delay_cells  $cfg_delay_cells]
close $report
report_clock_skew               >> $out_dir/cts_tree.txt
report_clock_skew -hold         >> $out_dir/cts_tree.txt

# ==============================================================================
# Timing repair at both corners
# ==============================================================================

# Under case analysis the timer gives the scan_en tree a nominal slew, so
# design repair never sees its loads. The case is lifted for the repair.
# Unbroken SRAM read wires of 150 um and more to the crossbar came out of
# extraction three times slower than on global routes, so long nets get
# repeaters here, before any timing repair.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]

set cells_before_setup [instance_count]
repair_timing -setup -setup_margin $setup_margin
set cells_before_hold [instance_count]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[instance_count] - $cells_before_hold}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==============================================================================
# Hold buffers at the SRAM inputs
# ==============================================================================

# A hold buffer counts against the SRAM when its chain of new cells ends on
# an SRAM pin.
set sram_hold_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    continue
  }
  set current $inst
  while {1} {
    set output ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      break
    }
    set next ""
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        set next [$load getInst]
        break
      }
    }
    if {$next eq "" || [dict exists $old_cells [$next getName]]} {
      break
    }
    set current $next
  }
  if {$next ne "" && [[$next getMaster] getName] eq $macro_master} {
    incr sram_hold_cells
  }
}

# ==============================================================================
# Reports
# ==============================================================================

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.txt

set report [open $out_dir/cts.txt w]
puts $report [format "%-24s %12s" item value]
foreach corner {slow fast} {
  puts $report [format "%-24s %12.1f" setup_wns_${corner}_ps [sta::worst_slack -max -corner $corner]]
  puts $report [format "%-24s %12.1f" setup_tns_${corner}_ps [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "%-24s %12.1f" hold_wns_${corner}_ps  [sta::worst_slack -min -corner $corner]]
  puts $report [format "%-24s %12.1f" hold_tns_${corner}_ps  [sta::total_negative_slack -min -corner $corner]]
}
puts $report [format "%-24s %12d" tree_cells      $tree_cells]
puts $report [format "%-24s %12d" setup_cells     [expr {$cells_before_hold - $cells_before_setup}]]
puts $report [format "%-24s %12d" hold_cells      $hold_cells]
puts $report [format "%-24s %12d" sram_hold_cells $sram_hold_cells]
puts $report [format "%-24s %12d" instances       [instance_count]]
close $report

write_db  $::env(LAYOUT_OUT)
write_sdc [file rootname $::env(LAYOUT_OUT)].sdc
