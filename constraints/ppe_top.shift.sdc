# ==========================================================================
# ppe_top.shift.sdc
# Top-level sign-off constraints, scan shift mode
# ==========================================================================

# Units are ps and fF, those of the ASAP7 libraries.

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift: every flop takes its scan input and every clock gate is open, the
# divider gate too, so every register runs on scan_clk.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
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
# Ports
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The resets are plain inputs here, since test_mode takes them past their
# synchronizers.
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$scan -max 2000 $inputs
set_input_delay  {*}$scan -min 0    $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]

# test_mode takes both resets past their synchronizers, so the stages'
# outputs reach no register in shift and their removal is not timed. The
# scan shift simulation changes both resets at random while it shifts.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}] \
  -to [get_pins {u_clkrst.u_*sync.stage*/RESETN}]
