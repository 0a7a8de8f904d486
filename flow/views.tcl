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
# Every routing layer of the block is blocked over the whole outline but for
# its pins and their spacing, so that the abstract depends only on the
# outline and the pins. An abstract that covered only the occupied area
# changed with each route of the block and left bands along its edges open
# to the top's router. The file is replaced only when its content changes,
# because the top's floorplan depends on it.
set draft $views/$design_top.lef.draft
write_abstract_lef -bloat_occupied_layers $draft

set handle [open $draft]
set lines [split [read $handle] \n]
close $handle

# Pin shapes by layer, widened by the layer's spacing
set tech [[ord::get_db] getTech]
set holes [dict create]
set section ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set section pin }
    OBS   { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$section eq "pin"} {
        set space [expr {[[$tech findLayer $layer] getSpacing] / 1000.0}]
        lassign [lrange $words 1 4] x0 y0 x1 y1
        dict lappend holes $layer [list [expr {$x0 - $space}] [expr {$y0 - $space}] \
                                         [expr {$x1 + $space}] [expr {$y1 + $space}]]
      }
    }
  }
}

# Outline less the holes, in horizontal slabs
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
  set layer [$layer getName]
  lappend blocked "    LAYER $layer ;"
  set boxes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  set edges [list 0.0 $height]
  foreach box $boxes {
    lappend edges [expr {max(0.0, min($height, [lindex $box 1]))}]
    lappend edges [expr {max(0.0, min($height, [lindex $box 3]))}]
  }
  set edges [lsort -real -unique $edges]
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set bottom [lindex $edges $index]
    set top    [lindex $edges [expr {$index + 1}]]
    set cuts {}
    foreach box $boxes {
      if {[lindex $box 1] < $top && [lindex $box 3] > $bottom} {
        lappend cuts [list [expr {max(0.0, [lindex $box 0])}] [expr {min($width, [lindex $box 2])}]]
      }
    }
    set x 0.0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut left right
      if {$left > $x} {
        lappend blocked [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $bottom $left $top]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $width} {
      lappend blocked [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $bottom $width $top]
    }
  }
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
