# ==========================================================================
# ppe_top.sdc
# Top-level flow constraints, scan controls free
# ==========================================================================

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
