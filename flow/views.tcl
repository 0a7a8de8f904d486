# ==========================================================================
# views.tcl
# Abstract and timing model of a hardened block
# ==========================================================================

set stage_input $::env(VIEW_SOURCE)
source flow/open.tcl

set views $build/views
file mkdir $views
set corner [lindex $corners 0]

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------
# The clock port's driving cell would be counted into every arc of the
# model (25 ps), so the clock is taken as ideally driven here.
set_drive 0 [get_ports $clock_port]

estimate_parasitics -placement
write_timing_model -scene $corner -library_name ${design_top}_$corner \
  $views/${design_top}_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
# Every routing layer of the block is blocked over its whole area.
write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
