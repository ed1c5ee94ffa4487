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
# Buffers at its root bring its mean arrival at the fast corner, where hold
# binds, to that of core_clk, so that the crossings see no skew. The trunk of
# core_clk slows on global routes, so each stage from there balances again.
proc balance_cfg_tree {estimate} {
  global cfg_delay_buffer cfg_balance_tolerance
  set block [ord::get_db_block]
  set added 0
  set core_mean [mean_clock_arrival core_clk fast]
  while {$added < 16} {
    set lag [expr {$core_mean - [mean_clock_arrival cfg_clk fast]}]
    if {$lag < $cfg_balance_tolerance} {
      break
    }
    set root_net [[[$block findBTerm cfg_clk] getNet] getName]
    set name [format cfg_delay_%02d [llength [[ord::get_db_block] getInsts]]]
    insert_buffer -buffer_cell $cfg_delay_buffer -net $root_net \
      -buffer_name $name -net_name ${name}_net
    incr added
    estimate_parasitics $estimate
  }
  return $added
}
