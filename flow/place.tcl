# ==========================================================================
# place.tcl
# Global placement, timing repair and detailed placement
# ==========================================================================

set stage_input 3_pdn.odb
source flow/open.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Every macro must be fixed, inside the core, on the manufacturing grid and
# clear of the others.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macros: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macros: $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
source flow/scan_chains.tcl

# --------------------------------------------------------------------------
# Constraint checks
# --------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register, a loop or a bad
# generated clock stops the stage. It runs once the chains are stitched, so
# that the scan outputs have their paths. Inputs without an input delay are
# left to sign-off, because the asynchronous resets have none.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
  error "constraints: check_setup is not clean"
}

# --------------------------------------------------------------------------
# Timing-driven placement
# --------------------------------------------------------------------------
set pin_placement_args {}
source flow/pins.tcl

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design {*}$repair_design_options -verbose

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
# Supplies
# --------------------------------------------------------------------------
# Repair cells join the supply nets here, and any supply pin left open
# stops the stage.
global_connect
set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "supplies: [llength $open_supplies] open pins, first [lrange $open_supplies 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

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
write_def $build/4_place.def
