# ==============================================================================
# pins.tcl : ports by side, from the data flow
# ==============================================================================

# ==============================================================================
# West: coded bits and strobe
# ==============================================================================

set_io_pin_constraint -region left:* \
  -pin_names [get_ports {s_axis_* sym_strobe}]

# ==============================================================================
# East: tones, below the keep-out
# ==============================================================================

set_io_pin_constraint -region right:$pin_corner_avoid-[expr {$keepout_lly - $pin_corner_avoid}] \
  -pin_names [get_ports {m_axis_*}]

# ==============================================================================
# South: control, clocks, resets and scan
# ==============================================================================

# Both clocks enter under the hub, so the trees start from the middle.
set clock_x [expr {[dict get $pair_x M] + $pair_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$clock_x - 5.0}]-[expr {$clock_x + 5.0}] \
  -pin_names [get_ports {core_clk cfg_clk}]

set_io_pin_constraint -region bottom:* \
  -pin_names [get_ports {s_axil_* core_rst_n cfg_rst_n scan_*}]

# ==============================================================================
# Placement
# ==============================================================================

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoid \
  -exclude top:* \
  -exclude right:[expr {$keepout_lly - $pin_corner_avoid}]-$die_height
