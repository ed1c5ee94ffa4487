# ==============================================================================
# views_abstract.tcl : abstract LEF of the routed block
# ==============================================================================

read_db $::env(VIEWS_DB)

# The routing obstructions of the monitor keep-out, which reach the die's
# north-east corner, are lifted, because the chip routes to its monitor there
# on M1 to M4. No metal of the block lies in that area, so the abstract then
# leaves it open on those layers.
set block [ord::get_db_block]
set die   [$block getDieArea]
set lifted 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr lifted
  }
}
puts "views_abstract: $lifted keep-out obstructions lifted"

write_abstract_lef $::env(VIEWS_LEF)
