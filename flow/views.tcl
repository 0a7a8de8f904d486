# ==========================================================================
# views.tcl
# Abstract and timing model of a hardened block
# ==========================================================================

set stage_input $::env(VIEW_SOURCE)
set stage_sdc   constraints/$::env(LEVEL).views.sdc
source flow/open.tcl

set views $build/views
file mkdir $views
set corner [lindex $corners 0]

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------
estimate_parasitics -placement
write_timing_model -scene $corner -library_name ${design_top}_$corner \
  $views/${design_top}_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
# Every routing layer of the block is blocked over its whole area.
write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
