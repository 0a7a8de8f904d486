# ==========================================================================
# floorplan_figures.tcl
# Tile utilization, outlines, top channels and regions
# ==========================================================================

source flow/settings/ppe_tile.tcl

set target_utilization 54.0
set utilization_band   1.0
set channel_limit      12.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "floorplan_figures: $message"
  puts "FLOORPLAN_FIGURES FAIL"
  exit 1
}

proc open_block {file design} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL"} {
    stop "$file holds no design"
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $design} {
    stop "$file holds [$block getName], not $design"
  }
  return $block
}

# Box in um: {x_min y_min x_max y_max}
proc microns {block box} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc area {box} {
  lassign $box x_min y_min x_max y_max
  return [expr {max(0.0, $x_max - $x_min) * max(0.0, $y_max - $y_min)}]
}

# Area covered by a set of boxes, counted once where they overlap
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    lappend xs $x_min $x_max
    lappend ys $y_min $y_max
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set total 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x_min [lindex $xs [expr {$i - 1}]]
    set x_max [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y_min [lindex $ys [expr {$j - 1}]]
      set y_max [lindex $ys $j]
      foreach box $boxes {
        lassign $box left lower right upper
        if {$left <= $x_min && $right >= $x_max && $lower <= $y_min && $upper >= $y_max} {
          set total [expr {$total + ($x_max - $x_min) * ($y_max - $y_min)}]
          break
        }
      }
    }
  }
  return $total
}

set rows {}
set failures 0
proc figure {name value unit {limit ""} {passed 1}} {
  global rows failures
  set result [expr {$limit eq "" ? "" : ($passed ? "pass" : "FAIL")}]
  lappend rows [list [string map {\\ ""} $name] $value $unit $limit $result]
  if {!$passed} {
    incr failures
  }
}

# --------------------------------------------------------------------------
# Tile utilization
# --------------------------------------------------------------------------
# Standard cells, taps included and fill left out, over the core area less
# the memory and its halo. The halo is the flow's keep-out for taps and
# rows, clipped to the core.
proc tile_utilization {block} {
  global macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set core [microns $block [$block getCoreArea]]
  lassign $core core_left core_lower core_right core_upper
  set cells 0.0
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [microns $block [$inst getBBox]] left lower right upper
      lappend keepouts [list [expr {max($core_left, $left - $macro_halo)}] \
                             [expr {max($core_lower, $lower - $macro_halo)}] \
                             [expr {min($core_right, $right + $macro_halo)}] \
                             [expr {min($core_upper, $upper + $macro_halo)}]]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {![llength $keepouts]} {
    stop "[$block getName] holds no memory"
  }
  set free [expr {[area $core] - [union_area $keepouts]}]
  return [list [expr {100.0 * $cells / $free}] $cells $free]
}

set tile_floorplan [setting TILE_FLOORPLAN build/ppe_tile/2_floorplan.odb]
set block [open_block $tile_floorplan ppe_tile]
lassign [tile_utilization $block] utilization cells free
figure "tile utilization, floorplan" [format %.1f $utilization] % \
  [format "%.0f +/- %.0f" $target_utilization $utilization_band] \
  [expr {abs($utilization - $target_utilization) <= $utilization_band}]
figure "  standard cells" [format %.1f $cells] um2
figure "  free core area" [format %.1f $free] um2

lassign [microns $block [$block getDieArea]] left lower right upper
figure "tile die" [format "%.3f x %.3f" [expr {$right - $left}] [expr {$upper - $lower}]] um
lassign [microns $block [$block getCoreArea]] left lower right upper
figure "tile core" [format "%.3f x %.3f" [expr {$right - $left}] [expr {$upper - $lower}]] um
figure "tile core aspect" [format %.3f [expr {($right - $left) / ($upper - $lower)}]] "width/height"

set tile_final [setting TILE_FINAL build/ppe_tile/8_final.odb]
lassign [tile_utilization [open_block $tile_final ppe_tile]] utilization cells free
figure "tile utilization, final" [format %.1f $utilization] %
figure "  standard cells" [format %.1f $cells] um2

# --------------------------------------------------------------------------
# Top channels
# --------------------------------------------------------------------------
# A channel is the gap between two neighbours in a stack of hard
# instances, or between the end of a stack and the core edge. The regions
# beside the tile column hold the dispatcher, the bus strip and egress, and
# their widths are reported without a limit.
set top_database [setting TOP_DATABASE build/ppe_top/8_final.odb]
set block [open_block $top_database ppe_top]
lassign [microns $block [$block getCoreArea]] core_left core_lower core_right core_upper

set tiles {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ppe_tile"} {
    lappend tiles [concat [microns $block [$inst getBBox]] [list [$inst getName]]]
  } elseif {[$master isBlock]} {
    lappend memories [concat [microns $block [$inst getBBox]] [list [$inst getName]]]
  }
}
if {[llength $tiles] != 8} {
  stop "expected eight ppe_tile instances in $top_database, found [llength $tiles]"
}

# Gaps along one stack from south to north, and with ends set, the gaps
# from its ends to the core edges
proc stack_channels {boxes ends} {
  global core_lower core_upper channel_limit
  set boxes [lsort -real -index 1 $boxes]
  set previous_upper $core_lower
  set previous_name "core south edge"
  foreach box $boxes {
    lassign $box left lower right upper name
    set gap [expr {$lower - $previous_upper}]
    if {$ends || $previous_name ne "core south edge"} {
      figure "$previous_name to $name" [format %.2f $gap] um \
        [format "<= %.0f" $channel_limit] [expr {$gap <= $channel_limit}]
    }
    set previous_upper $upper
    set previous_name $name
  }
  if {$ends} {
    set gap [expr {$core_upper - $previous_upper}]
    figure "$previous_name to core north edge" [format %.2f $gap] um \
      [format "<= %.0f" $channel_limit] [expr {$gap <= $channel_limit}]
  }
}

set column_left  [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 0}]]
set column_right [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 2}]]
set column_lower [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
set column_upper [tcl::mathfunc::max {*}[lmap box $tiles {lindex $box 3}]]
foreach box $tiles {
  if {[lindex $box 0] != $column_left || [lindex $box 2] != $column_right} {
    stop "[lindex $box 4] is not aligned with the tile column"
  }
}
stack_channels $tiles 1

# The nearest memory edge west of the column, or the core edge
set west_neighbour $core_left
set west_name "core west edge"
foreach box $memories {
  lassign $box left lower right upper name
  if {$right <= $column_left && $right > $west_neighbour
      && $upper > $column_lower && $lower < $column_upper} {
    set west_neighbour $right
    set west_name "memory column"
  }
}
figure "west region, $west_name to tiles" [format %.2f [expr {$column_left - $west_neighbour}]] um
figure "east region, tiles to core east edge" [format %.2f [expr {$core_right - $column_right}]] um

# Memories sharing a column, by their west edge
set memory_columns {}
foreach box $memories {
  dict lappend memory_columns [format %.3f [lindex $box 0]] $box
}
dict for {left boxes} $memory_columns {
  if {[llength $boxes] > 1} {
    stack_channels $boxes 0
  }
}

# --------------------------------------------------------------------------
# Top utilization by region
# --------------------------------------------------------------------------
# The regions are rebuilt from the placed tiles and memories as the
# floorplan laid them out. The top's settings are read in an interpreter of
# their own, because they share names with the tile's.
set top_settings [interp create]
$top_settings eval [list set ::env(BUILD_DIR) [file dirname $top_database]]
$top_settings eval {source flow/settings/ppe_top.tcl}
set top_halo        [$top_settings eval {set macro_halo}]
set bus_strip_width [$top_settings eval {set bus_strip_width}]
interp delete $top_settings

if {![llength $memories]} {
  stop "$top_database holds no memory"
}
set memory_left  [tcl::mathfunc::min {*}[lmap box $memories {lindex $box 0}]]
set memory_right [tcl::mathfunc::max {*}[lmap box $memories {lindex $box 2}]]
set strip_left   [expr {$column_left - $bus_strip_width}]

set regions [list \
  ingress                             $core_left                           [expr {$memory_left - $top_halo}] \
  "memory column"                     [expr {$memory_left - $top_halo}]    [expr {$memory_right + $top_halo}] \
  "dispatcher and state arbiter"      [expr {$memory_right + $top_halo}]   $strip_left \
  "bus strip"                         $strip_left                          $column_left \
  "tile column"                       $column_left                         $column_right \
  egress                              $column_right                        $core_right]

# Hard instances and their halo, where the flow cuts the rows
set keepouts {}
foreach box [concat $tiles $memories] {
  lassign $box left lower right upper
  lappend keepouts [list [expr {$left - $top_halo}] [expr {$lower - $top_halo}] \
                         [expr {$right + $top_halo}] [expr {$upper + $top_halo}]]
}

# Standard cells by the region of their lower-left corner, taps included
# and fill left out
set dbu [$block getDbUnitsPerMicron]
set region_cells [lrepeat [expr {[llength $regions] / 3}] 0.0]
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  set index 0
  set found 0
  foreach {name left right} $regions {
    if {$x >= $left && $x < $right} {
      lset region_cells $index [expr {[lindex $region_cells $index] \
        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set found 1
      break
    }
    incr index
  }
  if {!$found} {
    incr outside
  }
}
if {$outside} {
  stop "$outside standard cells of $top_database lie outside the regions"
}

set index 0
set total_cells 0.0
set total_free  0.0
foreach {name left right} $regions {
  if {$right <= $left} {
    stop "region $name is empty ([format %.3f $left] to [format %.3f $right] um)"
  }
  set clipped {}
  foreach box $keepouts {
    lassign $box keepout_left keepout_lower keepout_right keepout_upper
    set part [list [expr {max($left, $keepout_left)}] [expr {max($core_lower, $keepout_lower)}] \
                   [expr {min($right, $keepout_right)}] [expr {min($core_upper, $keepout_upper)}]]
    if {[area $part] > 0.0} {
      lappend clipped $part
    }
  }
  set free [expr {($right - $left) * ($core_upper - $core_lower) - [union_area $clipped]}]
  set cells [lindex $region_cells $index]
  if {$free <= 0.0} {
    stop "region $name has no free area"
  }
  figure "$name, [format %.3f [expr {$right - $left}]] um wide" \
    [format %.1f [expr {100.0 * $cells / $free}]] %
  figure "  standard cells" [format %.1f $cells] um2
  figure "  free area" [format %.1f $free] um2
  set total_cells [expr {$total_cells + $cells}]
  set total_free  [expr {$total_free + $free}]
  incr index
}
figure "top own utilization, all regions" [format %.1f [expr {100.0 * $total_cells / $total_free}]] %
figure "  standard cells" [format %.1f $total_cells] um2
figure "  free area" [format %.1f $total_free] um2

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
puts ""
puts "Tile floorplan $tile_floorplan, final $tile_final"
puts "Top $top_database"
puts ""
puts [format "%-58s %20s %-12s %-12s %s" Figure Value Unit Limit Result]
foreach row $rows {
  lassign $row name value unit limit result
  puts [format "%-58s %20s %-12s %-12s %s" $name $value $unit $limit $result]
}

puts ""
if {$failures} {
  puts "FLOORPLAN_FIGURES FAIL"
  exit 1
}
puts "FLOORPLAN_FIGURES PASS"
