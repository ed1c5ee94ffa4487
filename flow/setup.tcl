# ==============================================================================
# setup.tcl : libraries, design and parasitics for every stage
# ==============================================================================

source flow/settings.tcl

# ==============================================================================
# Libraries
# ==============================================================================

foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
set_dont_use $layout_dont_use

# ==============================================================================
# Design
# ==============================================================================

# A stage starts from the netlist, or from the database of the stage before.
if {[info exists ::env(LAYOUT_IN)]} {
  read_db $::env(LAYOUT_IN)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design_top
}

read_sdc $::env(FUNC_SDC)

# ==============================================================================
# Parasitics and layers
# ==============================================================================

source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Tracks exist only from the floorplan on.
if {[info exists ::env(LAYOUT_IN)]} {
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
                     -clock  $clock_layer_bottom-$signal_layer_top
}
