# ==========================================================================
# hold.tcl
# Hold repair in a session of the fast corner alone
# ==========================================================================

set ::clock_tree_built 1
set stage_input $::env(HOLD_STAGE).odb
source flow/open.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Only the fast corner is loaded, so the setup guard reads fast delays. The
# paths that this session alone repairs cross between core_clk and lite_clk,
# whose setup is timed on the 2.222 ns lite_clk period.
set routed [expr {$::env(HOLD_STAGE) eq "6_grt"}]
if {$routed} {
  global_route -start_incremental
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_hold_setup_guard \
  -max_buffer_percent 30 -verbose
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file $reports/6_congestion_hold.rpt
}
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Reports and database
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/$::env(HOLD_STAGE)_hold_fast.txt

write_db $build/$::env(HOLD_STAGE).odb
