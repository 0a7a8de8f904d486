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
# The model's setup and hold at the input pins are single values, which
# write_timing_model reads at no input slew whatever the session sets. The
# first cell behind most of the tile's input pins is a hold buffer, which
# took 53.4 ps more at SS with 150 ps of slew at its pin than with none
# (disp_header[234]); flat timing of F6 read more than 20 ps worse than the
# model on a bus into tile 7 (K8), and on the global routes of G18 a bus
# reached a tile's pin at 1,222 ps of slew. Where the level gives a slew
# budget, each input pin of the views carries it as its max_transition,
# and in every view but the fast one (hold) its setup values grow by what
# the pin's worst setup slack loses at the budget slew, so that the model
# holds for any slew up to the budget.
set clock_ports {}
foreach clock [get_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set budget_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend budget_inputs $port
  }
}
proc input_slack {port} {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [[lindex $ends 0] slack]
}
array set slew_penalty {}
if {[info exists input_slew_budget] && $corner ne [lindex $level_corners end]} {
  foreach port $budget_inputs {
    set no_slew([get_full_name $port]) [input_slack $port]
  }
  set_input_transition $input_slew_budget $budget_inputs
  foreach port $budget_inputs {
    set name [get_full_name $port]
    set slack [input_slack $port]
    if {$slack ne "" && $no_slew($name) ne ""} {
      # OpenSTA reports slack in seconds
      set slew_penalty($name) [expr {max(0.0, ($no_slew($name) - $slack) * 1e12)}]
    }
  }
  set_input_transition 0 $budget_inputs
}
write_timing_model -scene $corner -library_name ${design_top}_$corner \
  $views/${design_top}_$corner.lib
if {[info exists input_slew_budget]} {
  set names [lmap port $budget_inputs {get_full_name $port}]
  set handle [open $views/${design_top}_$corner.lib]
  set lines [split [read $handle] \n]
  close $handle
  set limited 0
  set raised 0
  set worst_penalty 0.0
  set output {}
  set pin ""
  set setup 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin [expr {$name in $names ? $name : ""}]
      set setup 0
    } elseif {[regexp {^\s*(bus|bundle|cell)\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend output $line "${indent}max_transition : $input_slew_budget;"
      incr limited
      continue
    } elseif {$pin ne "" && [regexp {timing_type : (\S+);} $line -> type]} {
      set setup [string match setup_* $type]
    } elseif {$pin ne "" && $setup && [info exists slew_penalty($pin)] && [string match *values(* $line]} {
      if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        error "views: setup of $pin is not a single value: [string trim $line]"
      }
      set line [format "%s%.5f%s" $head [expr {$value + $slew_penalty($pin)}] $tail]
      set worst_penalty [expr {max($worst_penalty, $slew_penalty($pin))}]
      incr raised
    }
    lappend output $line
  }
  if {$limited != [llength $names]} {
    error "views: max_transition on $limited input pins of [llength $names]"
  }
  set handle [open $views/${design_top}_$corner.lib w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts [format "views: %s model, %d inputs limited to %s ps, %d setup values raised, by up to %.1f ps" \
          $corner [llength $names] $input_slew_budget $raised $worst_penalty]
}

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
