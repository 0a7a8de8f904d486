# ==========================================================================
# ppe_tile.sdc
# Core tile flow constraints, scan controls free
# ==========================================================================

source [file join [file dirname [info script]] ppe_tile.func.sdc]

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
