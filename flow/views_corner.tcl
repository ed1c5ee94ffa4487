# ==============================================================================
# views_corner.tcl : one corner's libraries and the routed database
# ==============================================================================

source flow/settings.tcl

# ==============================================================================
# Libraries
# ==============================================================================

# Every view session loads one corner alone. With several loaded, a model of
# the fast corner takes the slow corner's clock-to-output, which hides hold.
# The typical cells stand beside the slow ones under the same names.
set corner $::env(VIEWS_CORNER)
switch -- $corner {
  ss      {set corner_libs $slow_libs}
  tt      {set corner_libs [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]}
  ff      {set corner_libs $fast_libs}
  default {error "views_corner: unknown corner $corner"}
}

foreach lib $corner_libs {
  read_liberty $lib
}

# The SRAM has a typical view only, which serves every corner.
read_liberty $macro_lib

# ==============================================================================
# Design
# ==============================================================================

read_db $::env(VIEWS_DB)
