# ==========================================================================
# pins.tcl
# Pin regions by interface and pin placement
# ==========================================================================

# Each group takes a share of its edge in proportion to its pins, in the
# order that the settings list the groups from south to north or from west
# to east.
proc constrain_edge {edge groups length} {
  global pins_beside_blocks
  set total 0
  set members {}
  foreach group $groups {
    set names {}
    foreach port [get_ports $group] {
      if {[get_name $port] ni $pins_beside_blocks} {
        lappend names [get_name $port]
      }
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

# A port that joins a hardened block's pin directly is placed level with
# that block, so that the wire between them crosses the die only once.
set pins_beside_blocks {}
if {[info exists pin_groups_beside_blocks]} {
  foreach {edge group} $pin_groups_beside_blocks {
    foreach port [get_ports $group] {
      set bterm [[ord::get_db_block] findBTerm [get_name $port]]
      set beside ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set beside [$iterm getInst]
        }
      }
      if {$beside eq ""} {
        continue
      }
      set box [$beside getBBox]
      if {$edge in {left right}} {
        set span [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      } else {
        set span [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
      set_io_pin_constraint -region $edge:[join $span -] -pin_names [get_name $port]
      lappend pins_beside_blocks [get_name $port]
    }
  }
}

# A port listed in pins_west_of_blocks goes on its edge, the given distance
# west of the westmost hardened block.
if {[info exists pins_west_of_blocks]} {
  set blocks_west ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $blackboxes} {
      set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
      if {$blocks_west eq "" || $x < $blocks_west} {
        set blocks_west $x
      }
    }
  }
  if {$blocks_west eq ""} {
    error "pins: no hardened block for pins_west_of_blocks"
  }
  foreach {edge names distance} $pins_west_of_blocks {
    set x [expr {$blocks_west - $distance}]
    set_io_pin_constraint -region $edge:[expr {$x - 1.0}]-[expr {$x + 1.0}] -pin_names $names
    set pins_beside_blocks [concat $pins_beside_blocks $names]
  }
}

constrain_edge left   $pin_groups_west  $die_height
constrain_edge right  $pin_groups_east  $die_height
constrain_edge top    $pin_groups_north $die_width
constrain_edge bottom $pin_groups_south $die_width

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks {*}$pin_placement_args
