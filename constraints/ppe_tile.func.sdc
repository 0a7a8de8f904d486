# ==========================================================================
# ppe_tile.func.sdc
# Core tile sign-off constraints, functional mode
# ==========================================================================

# Units are ps and fF, those of the ASAP7 libraries.

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Scan is off in functional operation: every flop takes D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The test mode only bypasses the top's reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The code store has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# --------------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------------
# The timing views are written without the driving cell, because
# write_timing_model would count its delay into every arc of the model.
if {![info exists ::views_ideal_drive]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The top launches every data input from a register (the column pipeline
# or a slice in the dispatcher, state arbiter or egress) and captures every
# output in a slice register. The budgets are the top's share of the 1078 ps
# left after setup uncertainty.
#
#   Ports            Top share                                  Tile keeps
#   data inputs      65 clock to output, 300 to 400 um of        428 ps
#                    repeated wire (230 to 300), margin: 650
#   data outputs     cmpl_ back across the column, 400 um        278 ps
#                    (300), slice logic and setup: 800
#   rst_n, scan      fan-out to eight tiles: 500                 578 ps
#
# Minimum delays are 0, so the tile alone holds its port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set control_inputs [get_ports {rst_n scan_en test_mode scan_in}]
set data_inputs [get_ports -filter "direction == input" {disp_* code_* state_* cmd_* cmpl_*}]
set data_outputs [get_ports -filter "direction == output" {state_* cmd_* cmpl_*}]

set_input_delay {*}$core -max 650 $data_inputs
set_input_delay {*}$core -min 0   $data_inputs
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0   $control_inputs

set_output_delay {*}$core -max 800 $data_outputs
set_output_delay {*}$core -min 0   $data_outputs
set_output_delay {*}$core -max 500 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]
