# ==============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ==============================================================================

source flow/settings.tcl

# ==============================================================================
# Libraries
# ==============================================================================

define_corners slow fast

foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# The SRAM has a typical view only, which serves both corners.
read_liberty -corner slow $macro_lib
read_liberty -corner fast $macro_lib

set_dont_use $layout_dont_use

# ==============================================================================
# Design and parasitics
# ==============================================================================

read_db $::env(LAYOUT_IN)
read_sdc $::env(FUNC_SDC)

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
                   -clock  $clock_layer_bottom-$signal_layer_top

# The kit prices clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# The tool layer may put estimates of its own in place of the values above.
if {[info exists ::env(LAYOUT_ESTIMATES)]} {
  source $::env(LAYOUT_ESTIMATES)
}

# ==============================================================================
# cfg_clk tree delay
# ==============================================================================

# The cfg_clk tree is far smaller than the core_clk tree and arrives early.
# Buffers at its root bring its mean arrival to that of core_clk, so that the
# crossings see no skew. Its trunk slows more than the core_clk tree's on
# global routes, by about 10 ps at the fast corner, so each stage from there
# balances again and takes a buffer out where the cfg_clk tree has become late.
# A lag is core_clk's mean arrival less cfg_clk's, at the corner that gives
# the larger one in size.
proc cfg_tree_lag {} {
  set worst 0.0
  foreach corner {slow fast} {
    set lag [expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival cfg_clk $corner]}]
    if {abs($lag) > abs($worst)} {
      set worst $lag
    }
  }
  return $worst
}

proc cfg_delay_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match cfg_delay_* [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  return [lsort $cells]
}

proc add_cfg_delay {} {
  global cfg_delay_buffer
  set block [ord::get_db_block]
  set root_net [[[$block findBTerm cfg_clk] getNet] getName]
  set name [format cfg_delay_%02d [llength [$block getInsts]]]
  insert_buffer -buffer_cell $cfg_delay_buffer -net $root_net \
    -buffer_name $name -net_name ${name}_net
}

# remove_buffers strips every buffer when it is given no name, so it only
# ever gets the name of one delay buffer.
proc remove_cfg_delay {} {
  set cells [cfg_delay_cells]
  if {[llength $cells] == 0} {
    return 0
  }
  remove_buffers [lindex $cells end]
  return 1
}

# Each step adds or takes out one buffer and is kept only where it brings the
# lag closer to zero. Returns the number of buffers added, negative where
# buffers were taken out.
proc balance_cfg_tree {estimate} {
  global cfg_balance_tolerance
  set changed 0
  for {set step 0} {$step < 16} {incr step} {
    set lag [cfg_tree_lag]
    if {$lag >= $cfg_balance_tolerance} {
      add_cfg_delay
      estimate_parasitics $estimate
      if {abs([cfg_tree_lag]) < abs($lag)} {
        incr changed
        continue
      }
      remove_cfg_delay
    } elseif {$lag <= -$cfg_balance_tolerance} {
      if {![remove_cfg_delay]} {
        break
      }
      estimate_parasitics $estimate
      if {abs([cfg_tree_lag]) < abs($lag)} {
        incr changed -1
        continue
      }
      add_cfg_delay
    }
    estimate_parasitics $estimate
    break
  }
  return $changed
}
