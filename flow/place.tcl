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
# Anchored registers
# --------------------------------------------------------------------------
# Each group is {name members anchor}: the registers whose names match one
# of the member patterns are packed at half density in rows around the
# centroid of the registers that match the anchor patterns and no member
# pattern, and are fixed. Returns the fixed instances.
proc anchor_registers {groups} {
  set block [ord::get_db_block]
  set registers {}
  foreach cell [all_registers -cells] {
    lappend registers [sta::sta_to_db_inst $cell]
  }
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set core [$block getCoreArea]
  set fixed {}
  foreach group $groups {
    lassign $group group_name member_patterns anchor_patterns
    set members {}
    set area 0
    set sum_x 0.0
    set sum_y 0.0
    set anchors 0
    foreach inst $registers {
      set name [$inst getName]
      set member 0
      foreach pattern $member_patterns {
        if {[string match $pattern $name]} { set member 1; break }
      }
      if {$member} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        continue
      }
      foreach pattern $anchor_patterns {
        if {[string match $pattern $name]} {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr anchors
          break
        }
      }
    }
    if {[llength $members] == 0 || $anchors == 0} {
      error "anchor: group $group_name has [llength $members] members and $anchors anchor registers"
    }
    # A square that the members fill to anchor_fill (a half where the level
    # gives none), centred on the anchor centroid
    global anchor_fill
    set fill [expr {[info exists anchor_fill] ? $anchor_fill : 0.5}]
    set side [expr {int(sqrt($area / $fill))}]
    set x0 [expr {int($sum_x / $anchors - $side / 2) / $site_width * $site_width}]
    set y0 [expr {int($sum_y / $anchors - $side / 2) / $row_height * $row_height}]
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x $x0
    set y $y0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x0 + $side} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend fixed $inst
      set x [expr {$x + int(ceil($width / $fill / $site_width)) * $site_width}]
    }
    puts [format "anchor: %s, %d registers in %.1f x %.1f um at (%.1f, %.1f) um, centroid of %d registers" \
      $group_name [llength $members] [expr {$side / 1000.0}] [expr {($y + $row_height - $y0) / 1000.0}] \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] $anchors]
  }
  return $fixed
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
# Each group is {edge patterns}: the registers that drive the output ports
# matching the patterns, directly or through one inverter or buffer, are
# packed at half density against the core's edge on that side, level with
# the core's centre, and fixed. Returns the fixed instances.
proc place_port_registers {groups} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set rows  [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set fixed {}
  foreach group $groups {
    lassign $group edge patterns
    set registers {}
    set area 0
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set net [[$block findBTerm [get_name $port]] getNet]
      for {set step 0} {$step < 2} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
          if {$driver ni $registers} {
            lappend registers $driver
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
          }
          break
        }
        if {![regexp {^(INV|BUF)} [$master getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    if {[llength $registers] == 0} {
      error "port registers: no register drives a port of $patterns"
    }

    # A column 6 um wide against the edge, or a row 6 um high
    set depth 6000
    set length [expr {int($area / 0.5 / $depth) + $row_height}]
    switch $edge {
      right  { set x0 [expr {[$core xMax] - $depth}]; set y0 [expr {([$core yMin] + [$core yMax] - $length) / 2}]
               set width $depth }
      left   { set x0 [$core xMin]; set y0 [expr {([$core yMin] + [$core yMax] - $length) / 2}]
               set width $depth }
      top    { set x0 [expr {([$core xMin] + [$core xMax] - $length) / 2}]; set y0 [expr {[$core yMax] - $depth}]
               set width $length }
      bottom { set x0 [expr {([$core xMin] + [$core xMax] - $length) / 2}]; set y0 [$core yMin]
               set width $length }
      default { error "port registers: no edge $edge" }
    }
    set x0 [expr {$x0 / $site_width * $site_width}]
    set y0 [expr {$y0 / $row_height * $row_height}]
    set x $x0
    set y $y0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
      set cell_width [[$inst getMaster] getWidth]
      if {$x + $cell_width > $x0 + $width} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend fixed $inst
      set x [expr {$x + int(ceil($cell_width / 0.5 / $site_width)) * $site_width}]
    }
    puts [format "port registers: %d for %s at the %s edge, (%.1f, %.1f) to (%.1f, %.1f) um" \
      [llength $registers] $patterns $edge [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
      [expr {($x0 + $width) / 1000.0}] [expr {($y + $row_height) / 1000.0}]]
  }
  return $fixed
}

# The output registers are fixed beside their edge before the first pass,
# so that the scan chains and the pins follow them.
set port_registers {}
if {[info exists port_register_edges]} {
  set port_registers [place_port_registers $port_register_edges]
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

# Registers that the plan puts beside a unit of its own are packed beside
# the centroid of that unit's other registers after the first pass, and held
# there while the timing-driven pass places their logic around them. They
# are released before legalization, so that repair and the legalizer treat
# them like any other cell.
set anchored {}
if {[info exists anchored_registers]} {
  set anchored [anchor_registers $anchored_registers]
}

global_placement -timing_driven -routability_driven -density $place_density

foreach inst [concat $anchored $port_registers] {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Column crossings
# --------------------------------------------------------------------------
# The blocks stand in one column and block every layer that can turn, and
# the router takes no wire over them, so a net between the two sides of
# the column crosses in a channel. Left to repair, such a net gets its
# buffers along the straight line over the column, each legalized into
# whichever channel is near, and its route steps from channel to channel
# through the bus strip (G17: 565 um of route for a 154 um link of tile
# 0's completion path, 591.9 ps in one stage). Each such net gets a buffer
# at the east end of the channel nearest its pins west of the column,
# which takes the pins on the far side of it. The net then runs north and
# south east of the column, away from the strip's buses, and crosses once.
proc place_column_crossings {buffer_cell max_pins} {
  global blackboxes
  set block [ord::get_db_block]
  set column_left  ""
  set column_right ""
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blackboxes} {
      set box [$inst getBBox]
      lappend tiles [list [$box yMin] [$box yMax]]
      if {$column_left eq "" || [$box xMin] < $column_left} { set column_left [$box xMin] }
      if {$column_right eq "" || [$box xMax] > $column_right} { set column_right [$box xMax] }
    }
  }
  if {[llength $tiles] == 0} {
    return
  }
  set core [$block getCoreArea]
  set channels {}
  set previous [$core yMin]
  foreach tile [lsort -integer -index 0 $tiles] {
    lassign $tile low high
    lappend channels [expr {($previous + $low) / 2}]
    set previous $high
  }
  lappend channels [expr {($previous + [$core yMax]) / 2}]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_x [expr {double($column_right) / $dbu - 1.5}]

  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] > $max_pins} {
      continue
    }
    set west {}
    set east {}
    set driver_side ""
    set west_y 0
    foreach pin $pins {
      if {[string match *dbBTerm* $pin]} {
        set box [[lindex [$pin getBPins] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set drives [expr {[$pin getIoType] eq "INPUT"}]
      } else {
        lassign [$pin getAvgXY] found x y
        set drives [$pin isOutputSignal]
      }
      if {$x <= $column_left} {
        set side west
        incr west_y $y
      } elseif {$x >= $column_right} {
        set side east
      } else {
        set side ""
      }
      if {$side ne ""} {
        lappend $side $pin
        if {$drives} {
          set driver_side $side
        }
      }
    }
    if {[llength $west] == 0 || [llength $east] == 0 || $driver_side eq ""} {
      continue
    }
    lappend crossings [list [$net getName] $driver_side $west $east [expr {$west_y / [llength $west]}]]
  }

  set count 0
  foreach crossing $crossings {
    lassign $crossing name driver_side west east target_y
    set best ""
    foreach channel $channels {
      if {$best eq "" || abs($channel - $target_y) < abs($best - $target_y)} {
        set best $channel
      }
    }
    set far [expr {$driver_side eq "west" ? $east : $west}]
    set loads {}
    foreach pin $far {
      if {[string match *dbBTerm* $pin]} {
        lappend loads [get_ports [$pin getName]]
      } else {
        lappend loads [get_pins [string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]]]
      }
    }
    incr count
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $loads \
      -location [list $buffer_x [expr {double($best) / $dbu}]] \
      -buffer_name crossing$count -net_name crossing_net$count
  }
  puts "Column crossings: $count nets get a buffer in a channel"
}
if {[info exists column_crossing_buffer]} {
  place_column_crossings $column_crossing_buffer $column_crossing_max_pins
}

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
