# =============================================================================
# func.sdc : functional mode constraints of tmap
# =============================================================================

set core_period 677.9
set cfg_period  1355.8

# =============================================================================
# Clocks
# =============================================================================

# cfg_clk is core_clk divided by two in the same divider, so both are timed
# together and their crossings are single-cycle paths at the core_clk period.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# The two clocks may arrive at the block's pins up to 10 ps apart, in either
# order. Each path between them takes that allowance on top of its capture
# clock's own uncertainty, for setup and for hold.
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 30 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  18 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold  18 -from [get_clocks cfg_clk]  -to [get_clocks core_clk]

# The flow sources this file again once the tree is built, which turns the
# port budgets below into offsets from the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# =============================================================================
# Mode
# =============================================================================

# In functional mode every clock gate follows its enable and every scan flop
# takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# -----------------------------------------------------------------------------
# Coded bits and symbol strobe, core_clk, west edge
# -----------------------------------------------------------------------------

set coded_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_outside -max 240 $coded_inputs
set_input_delay  {*}$core_outside -min 0   $coded_inputs
set_output_delay {*}$core_outside -max 240 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max 270 [get_ports sym_strobe]
set_input_delay  {*}$core_outside -min 0   [get_ports sym_strobe]

# -----------------------------------------------------------------------------
# Tones, core_clk, east edge
# -----------------------------------------------------------------------------

set tone_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 340 $tone_outputs
set_output_delay {*}$core_outside -min 0   $tone_outputs
set_input_delay  {*}$core_outside -max 340 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# -----------------------------------------------------------------------------
# AXI4-Lite, cfg_clk, south edge
# -----------------------------------------------------------------------------

set control_inputs [get_ports {
  s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
}]
set control_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid
}]
set_input_delay  {*}$cfg_outside -max 610 $control_inputs
set_input_delay  {*}$cfg_outside -min 0   $control_inputs
set_output_delay {*}$cfg_outside -max 610 $control_outputs
set_output_delay {*}$cfg_outside -min 0   $control_outputs

# -----------------------------------------------------------------------------
# Scan ports, south edge
# -----------------------------------------------------------------------------

# Chains 0 to 13 run on core_clk and 14 to 15 on cfg_clk. The ports carry no
# functional data, and the south-edge core budget keeps their paths bounded.
set core_scan_inputs  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]
                                   scan_in[4]  scan_in[5]  scan_in[6]  scan_in[7]
                                   scan_in[8]  scan_in[9]  scan_in[10] scan_in[11]
                                   scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]
                                  scan_out[4]  scan_out[5]  scan_out[6]  scan_out[7]
                                  scan_out[8]  scan_out[9]  scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13]}]
set cfg_scan_inputs   [get_ports {scan_in[14]  scan_in[15]}]
set cfg_scan_outputs  [get_ports {scan_out[14] scan_out[15]}]

set_input_delay  {*}$core_outside -max 240 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 240 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max 610 $cfg_scan_inputs
set_input_delay  {*}$cfg_outside  -min 0   $cfg_scan_inputs
set_output_delay {*}$cfg_outside  -max 610 $cfg_scan_outputs
set_output_delay {*}$cfg_outside  -min 0   $cfg_scan_outputs

# =============================================================================
# Resets
# =============================================================================

# A zero input delay gives each reset a launch clock, so that the timer counts
# its path as constrained. The bound itself is the maximum delay below. The
# delay is set on the plain clock, not at the mean arrival, because a
# reference pin would count the whole tree latency into a path that
# -ignore_clock_latency must see without it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk  0 [get_ports cfg_rst_n]

# Both resets are asynchronous at the port and reach only the first stage of
# their two-stage synchronizer, so the path is bounded in length and has no
# hold check. The synchronizers sit beside the south pins.
set_max_delay 400 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The synchronizer takes the reset at any time, so its input has no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
