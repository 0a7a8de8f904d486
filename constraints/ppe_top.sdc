# ==========================================================================
# ppe_top.sdc
# Top-level flow constraints, scan controls free
# ==========================================================================

set flow_scan_hold 1
source [file join [file dirname [info script]] ppe_top.func.sdc]

# --------------------------------------------------------------------------
# Scan controls
# --------------------------------------------------------------------------
# The flow leaves scan_en and test_mode free, so that every clock passes its
# gate and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both controls are static during capture and change only between shift and
# capture, on the 10 ns scan clock. Their setup is left to the shift mode
# and their hold stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# A reset reaches an output port only through the test bypass of its
# synchronizer or a synchronizer's clear arc. The shift mode times the first
# on the 10 ns scan clock and the functional mode bounds the second, so the
# flow leaves their setup out.
set_false_path -setup -from [get_ports {rst_n axil_rst_n}] -to [all_outputs]

# In the functional mode test_mode is 0, and a reset's only timed paths
# end at its synchronizer's clear pins, which the functional constraints
# bound by one core period (the paths behind the stages start at their
# clock); the shift mode times the test bypass on the 10 ns scan clock.
# With test_mode free, the flow would time the bypass against one core
# period as well (G20: -241.2 ps, rst_n through the bypass to
# access_address[7]). The flow gives the bypass the scan period and keeps
# one core period into the clear pins.
set sync_stages [get_cells u_clkrst.u_*sync.stage*]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_max_delay 1111 -ignore_clock_latency -from $resets \
  -to [get_pins -of_objects $sync_stages -filter "name == RESETN"]

# --------------------------------------------------------------------------
# Hold between core_clk and lite_clk
# --------------------------------------------------------------------------
# With both corners in one session, the fast view of lite_clk takes the
# slow delays up to its gate. That shows hold misses of up to 360 ps between
# the two clocks which a session of one corner, as in sign-off, does not
# see. The flow leaves this hold out of its two-corner sessions and repairs
# it in a session of the fast corner alone (flow/hold.tcl).
if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lite_clk]
  set_false_path -hold -from [get_clocks lite_clk] -to [get_clocks core_clk]
}
