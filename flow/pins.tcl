# ==========================================================================
# pins.tcl
# Pin regions by interface and pin placement
# ==========================================================================

# Each group takes a share of its edge in proportion to its pins, in the
# order that the settings list the groups from south to north or from west
# to east.
proc constrain_edge {edge groups length} {
  set total 0
  set members {}
  foreach group $groups {
    set names {}
    foreach port [get_ports $group] {
      lappend names [get_name $port]
    }
    lappend members $names
    incr total [llength $names]
  }
  if {$total == 0} {
    return
  }
  set start 1.0
  set usable [expr {$length - 2.0}]
  foreach names $members {
    set span [expr {$usable * [llength $names] / $total}]
    set_io_pin_constraint -region $edge:$start-[expr {$start + $span}] -pin_names $names
    set start [expr {$start + $span}]
  }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

constrain_edge left   $pin_groups_west  $die_height
constrain_edge right  $pin_groups_east  $die_height
constrain_edge top    $pin_groups_north $die_width
constrain_edge bottom $pin_groups_south $die_width

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks {*}$pin_placement_args
