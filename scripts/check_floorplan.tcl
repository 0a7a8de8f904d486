# ==========================================================================
# check_floorplan.tcl
# Placed design against the floorplan targets
# ==========================================================================

source flow/kit.tcl
source flow/settings/$::env(LEVEL).tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_lower  [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]

# --------------------------------------------------------------------------
# Utilization and outline
# --------------------------------------------------------------------------
# Cells, taps and macros over the core. The scan flops that replace the
# plain ones after placement are allowed for as in the floorplan.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict utilization [expr {$utilization <= $core_utilization + 0.01}] \
  [format "%.1f %% placed, %.0f %% planned" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

if {$design_top eq "ppe_tile"} {
  set aspect [expr {$core_height / $core_width}]
  verdict aspect [expr {abs($aspect - $core_aspect) < 0.02}] \
    [format "%.3f height over width" $aspect]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  verdict "fixed $name" [expr {$status in {FIRM LOCKED}}] $status

  switch -glob [$master getName] {
    fakeram7_256x32 {
      verdict "orientation $name" [expr {[$inst getOrient] eq $code_store_orient}] [$inst getOrient]
      set offset [expr {[microns [$box yMin]] - $core_lower}]
      verdict "south edge $name" [expr {abs($offset) < 0.1}] [format "%.3f um above the core" $offset]
      set east [expr {[microns [$box xMax]] - $core_left}]
      verdict "western third $name" [expr {$east <= $core_width / 3}] [format "east side at %.1f um" $east]
    }
    fakeram_* {
      verdict "orientation $name" [expr {[$inst getOrient] eq $memory_orient}] [$inst getOrient]
    }
  }
}

if {$design_top eq "ppe_top"} {
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ppe_tile"} {
      lappend spans [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]]
    }
  }
  set spans [lsort -real -index 0 $spans]
  set widest 0.0
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set channel [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $channel)}]
  }
  verdict "tile channels" [expr {$widest <= 12.0}] [format "widest %.2f um" $widest]

  set lowest 1e9
  set highest -1e9
  foreach inst [$block getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
      set lowest  [expr {min($lowest, [microns [[$inst getBBox] yMin]])}]
      set highest [expr {max($highest, [microns [[$inst getBBox] yMax]])}]
    }
  }
  set offset [expr {($lowest + $highest) / 2 - [microns [$die yCenter]]}]
  verdict "memory column centre" [expr {abs($offset) < 1.0}] [format "%.2f um from the die centre" $offset]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
proc check_edge {edge groups} {
  global block dbu pin_layers_horizontal pin_layers_vertical
  set die [$block getDieArea]
  set layers [expr {$edge in {left right} ? $pin_layers_horizontal : $pin_layers_vertical}]
  set wrong {}
  set count 0
  foreach group $groups {
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
          continue
        }
        incr count
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          set side [switch $edge {
            left   {expr {[$box xMin] == [$die xMin]}}
            right  {expr {[$box xMax] == [$die xMax]}}
            bottom {expr {[$box yMin] == [$die yMin]}}
            top    {expr {[$box yMax] == [$die yMax]}}
          }]
          set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
          if {!$side || [$layer getName] ni $layers} {
            lappend wrong [$bterm getName]
          }
        }
      }
    }
  }
  verdict "pins $edge" [expr {[llength $wrong] == 0}] \
    "$count pins, [llength $wrong] off the edge or its layers [lrange $wrong 0 3]"
}

check_edge left   $pin_groups_west
check_edge right  $pin_groups_east
check_edge top    $pin_groups_north
check_edge bottom $pin_groups_south

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set limit [expr {$design_top eq "ppe_tile" ? "M6" : "M7"}]
verdict "top routing layer" [expr {$max_routing_layer eq $limit}] $max_routing_layer

set highest_pin ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$highest_pin eq "" || $level > $highest_pin} {
        set highest_pin $level
      }
    }
  }
}
verdict "signal pin layers" [expr {$highest_pin <= [[[ord::get_db_tech] findLayer $limit] getRoutingLevel]}] \
  "highest routing level $highest_pin"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
