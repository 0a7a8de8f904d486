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
# Parasitics
# --------------------------------------------------------------------------
# The routed block is read with its extracted parasitics, an earlier one
# with the placement estimate.
set_propagated_clock [all_clocks]
set spef $build/[file rootname $::env(VIEW_SOURCE)].spef
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Insertion delay
# --------------------------------------------------------------------------
# Mean, least and greatest clock arrival at the registers and memories,
# which the top's tree is balanced to.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "views: no clock pins found"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set handle [open $views/${design_top}_$corner.latency w]
puts $handle [format "%.1f %.1f %.1f" $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $handle

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------
write_timing_model -scene $corner -library_name ${design_top}_$corner \
  $views/${design_top}_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
# Every routing layer of the block is blocked over the whole outline, so
# that the abstract depends only on the outline and the pins. The router
# reaches a pin under its block's own obstruction. An abstract that covered
# only the occupied area changed with each route of the block and left
# bands along its edges open to the top's router, and one with the pins cut
# out of the obstruction left the pins no access point (DRT-0073), because
# the cut edges stood within the end-of-line spacing of the pins. The file
# is replaced only when its content changes, because the top's floorplan
# depends on it.
set draft $views/$design_top.lef.draft
write_abstract_lef -bloat_occupied_layers $draft

set handle [open $draft]
set lines [split [read $handle] \n]
close $handle

set tech   [[ord::get_db] getTech]
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set blocked {}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < 1 || $level > $top_level} {
    continue
  }
  lappend blocked "    LAYER [$layer getName] ;"
  lappend blocked [format "     RECT  0.000 0.000 %.3f %.3f ;" $width $height]
}

# Obstruction section replaced
set start [lsearch -exact [lmap line $lines {string trim $line}] OBS]
set end   [lsearch -exact -start $start [lmap line $lines {string trim $line}] END]
if {$start < 0 || $end < 0} {
  error "views: no obstruction section in $draft"
}
set lines [concat [lrange $lines 0 $start] $blocked [lrange $lines $end end]]
set text [join $lines \n]

set lef $views/$design_top.lef
set old ""
if {[file exists $lef]} {
  set handle [open $lef]
  set old [read $handle]
  close $handle
}
if {$text ne $old} {
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
file delete $draft
