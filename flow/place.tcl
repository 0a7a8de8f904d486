# ==========================================================================
# place.tcl
# Global placement, timing repair and detailed placement
# ==========================================================================

set stage_input 3_pdn.odb
source flow/open.tcl

# --------------------------------------------------------------------------
# Constraint checks
# --------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register, a loop or a bad
# generated clock stops the stage. Inputs without an input delay are left
# to sign-off, because the asynchronous resets have none.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "constraints: check_setup is not clean"
}

# --------------------------------------------------------------------------
# Ties
# --------------------------------------------------------------------------
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set lib_pin [lindex [get_lib_pins */$cell/$port] 0]
  set library [get_name [get_property [get_property $lib_pin lib_cell] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
# A first pass with the pins free places the cells, the pins then move to
# the cells within their regions, and a second pass places for timing.
global_placement -skip_io -density $place_density

set pin_placement_args {}
source flow/pins.tcl

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design -verbose

detailed_placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area

set slow [lindex $corners 0]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner $slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/4_place_electrical.txt

# Threshold flavour of each placed standard cell
set flavour_counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag] && ![string match TAPCELL* $master]} {
    dict incr flavour_counts $tag
    incr cells
  }
}
dict for {tag count} $flavour_counts {
  puts [format "cells %-3s %7d  %5.1f %%" $tag $count [expr {100.0 * $count / $cells}]]
}

write_db $build/4_place.odb
