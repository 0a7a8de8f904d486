# ==========================================================================
# ppe_top.func.sdc
# Top-level sign-off constraints, functional mode
# ==========================================================================

# Units are ps and fF, those of the ASAP7 libraries.

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan is off in functional operation: every flop takes D and every clock
# gate, the divider and tile gates among them, follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: both resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports clk]

# The divider gate passes every second core pulse, so lite_clk rises with
# core edge 1, falls with edge 2 and rises again with edge 5. It is declared
# on the gate output, which shares the tree root with the tile gates.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clkrst.u_lite_gate.u_icg/GCLK]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The state and payload memories have typical views only.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------
# The timing views are written without the driving cell, because
# write_timing_model would count its delay into every arc of the model.
if {![info exists ::views_ideal_drive]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]

# --------------------------------------------------------------------------
# Ingress stream
# --------------------------------------------------------------------------
set_input_delay  {*}$core -max 550 [get_ports -filter "direction == input" s_axis_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" s_axis_*]

# --------------------------------------------------------------------------
# Egress stream
# --------------------------------------------------------------------------
set_input_delay  {*}$core -max 500 [get_ports -filter "direction == input" m_axis_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" m_axis_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" m_axis_*]

# --------------------------------------------------------------------------
# Host interface
# --------------------------------------------------------------------------
set_input_delay  {*}$lite -max 890 [get_ports -filter "direction == input" s_axil_*]
set_input_delay  {*}$lite -min 0   [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$lite -max 890 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$lite -min 0   [get_ports -filter "direction == output" s_axil_*]

set_output_delay {*}$core -max 500 [get_ports lite_phase]
set_output_delay {*}$core -min 0   [get_ports lite_phase]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core -max 500 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]

# scan_en is 0 in this mode, so every scan flop of the top and the tiles
# takes D and no path from a scan data input reaches a register. The tiles'
# timing models keep their scan_in arcs for shift mode, which times these
# paths on scan_clk, so they are cut here. The testbench drives scan_in with
# random values in every functional run and asserts that scan_en stays 0.
# The flow keeps their hold, so that the chain links from them are repaired
# for shift.
set_false_path -setup -from [get_ports scan_in*]
if {![info exists flow_scan_hold]} {
  set_false_path -hold -from [get_ports scan_in*]
}

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
# Both resets are asynchronous and enter through two-stage synchronizers,
# which test_mode bypasses. Every path from them is bounded by one core
# period without clock latency, and their removal is not timed, because a
# release is always taken by the synchronizer's own stages.
set resets [get_ports {rst_n axil_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
