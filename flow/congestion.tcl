# ==============================================================================
# congestion.tcl : global-route congestion picture of the routed block
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_def $::env(PICTURE_DEF)

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
                   -clock  $clock_layer_bottom-$signal_layer_top

# ==============================================================================
# Global routes of the final netlist
# ==============================================================================

# The router's own global routes are not kept in the DEF. The signal wires
# are taken off and the final netlist is routed globally again, so that the
# map shows the demand of the placed and repaired design.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_report_file $::env(PICTURE_REPORT) -verbose

# ==============================================================================
# Picture
# ==============================================================================

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}

save_image -width 900 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} $::env(PICTURE_PNG)
