# ==============================================================================
# eco_headroom.tcl : slack kept for the ECO revision's force
# ==============================================================================

# The ECO revision gates the two window valid flags with the write force,
# which comes from a flop on the write stall's gated clock and adds about
# 90 ps to every path from those flags. The base's repair holds those paths
# 100 ps inside the period, so that the ECO closes on the base's cells. The
# sign-off constraints do not carry this bound.
set eco_headroom_ps 100
set eco_headroom_cells [get_cells -quiet {u_window.window_valid_q\[0\]* u_window.window_valid_q\[1\]*}]
if {[llength $eco_headroom_cells] != 2} {
  error "eco_headroom: found [llength $eco_headroom_cells] window valid flops, not 2"
}
set_max_delay [expr {[get_property [get_clocks core_clk] period] - $eco_headroom_ps}] \
  -from $eco_headroom_cells
