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
# The planned utilization holds for the synthesized cells, scan flops and
# macros, as the floorplan stage measured them. Port buffers and repair add
# to it during placement, and the placed figure is held below a routable
# ceiling.
set planned ""
set handle [open $::env(BUILD_DIR)/reports/floorplan.txt]
foreach line [split [read $handle] \n] {
  regexp {^utilization\s+([0-9.]+) %} $line -> planned
}
close $handle
verdict "floorplan utilization" [expr {$planned ne "" && abs($planned / 100.0 - $core_utilization) <= 0.01}] \
  [format "%s %% at the floorplan, %.0f %% planned" $planned [expr {100 * $core_utilization}]]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict "placed utilization" [expr {$utilization <= $placed_utilization_limit}] \
  [format "%.1f %% placed, at most %.0f %%" [expr {100 * $utilization}] [expr {100 * $placed_utilization_limit}]]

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
# Scan chains
# --------------------------------------------------------------------------
# Each chain is traced from its scan input through repeaters, scan flops and
# hardened blocks to a scan output, and compared with the order that the
# flow recorded for the scan shift simulation.
proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc repeater_kind {master_name} {
  if {[string match INV* $master_name]} {
    return inverter
  }
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan loads of a net, through buffers and inverters: {kind object inverted}
proc scan_loads {net inverted} {
  set found {}
  set pending [list $net $inverted]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in"} {
        lappend found [list block $inst $inverted]
      } elseif {[repeater_kind $master] eq "buffer"} {
        lappend pending [output_net $inst] $inverted
      } elseif {[repeater_kind $master] eq "inverter"} {
        lappend pending [output_net $inst] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Port that drives a net through buffers, or "" if none does
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [repeater_kind [[$inst getMaster] getName]] eq "buffer"} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set on_chain [dict create]
set chains 0
set chain_faults {}
set traced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set elements {}
  set last ""
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      lappend chain_faults "[$bterm getName] has [llength $loads] scan loads after [llength $elements] elements"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      incr chains
      lappend traced [list [$bterm getName] [$object getName] $elements $inverted $last]
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      lappend chain_faults "[$object getName] is reached twice"
      break
    }
    dict set on_chain [$object getName] [$bterm getName]
    set last [$object getName]
    if {$kind eq "flop"} {
      set inverted [expr {!$inverted}]
      lappend elements [list [$object getName] $inverted]
      set net [[$object findITerm QN] getNet]
    } else {
      lappend elements [list [$object getName] block]
      set net [[$object findITerm scan_out] getNet]
    }
  }
}
verdict "scan chains" [expr {$chains == $scan_chain_count && [llength $chain_faults] == 0}] \
  "$chains traced, $scan_chain_count planned [lrange $chain_faults 0 2]"

# Record of the flow against the trace
set record_file $::env(BUILD_DIR)/reports/scan_chains.txt
set recorded {}
set recorded_chain ""
if {[file exists $record_file]} {
  set handle [open $record_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\S+) (\S+) } $line -> input output]} {
      set recorded_chain [list $input $output]
    } elseif {[regexp {^flop +[0-9]+ ([01]) (\S+)$} $line -> inverted name]} {
      lappend recorded [list $name $inverted]
    }
  }
  close $handle
}
set matched 0
foreach chain $traced {
  lassign $chain input output elements
  if {[list $input $output] eq $recorded_chain} {
    set matched [expr {$elements eq $recorded ? 1 : -1}]
  }
}
verdict "scan order record" [expr {$matched == 1}] \
  "[llength $recorded] flops recorded for $recorded_chain in $record_file"

# Every flop is on a chain, apart from the listed synchronizer stages, and
# no chain ends on one of them.
set unscanned {}
set excluded_on_chain {}
set pattern_hits [dict create]
foreach pattern $scan_excluded {
  dict set pattern_hits $pattern 0
}
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      dict incr pattern_hits $pattern
      set excluded 1
    }
  }
  if {$excluded && [dict exists $on_chain $name]} {
    lappend excluded_on_chain $name
  } elseif {!$excluded && ![dict exists $on_chain $name]} {
    lappend unscanned $name
  }
}
set unmatched {}
dict for {pattern hits} $pattern_hits {
  if {$hits == 0} {
    lappend unmatched $pattern
  }
}
verdict "flops on chains" [expr {[llength $unscanned] == 0}] \
  "[dict size $on_chain] flops and blocks chained, [llength $unscanned] left off [lrange $unscanned 0 2]"
verdict "excluded flops" [expr {[llength $excluded_on_chain] == 0 && [llength $unmatched] == 0}] \
  "[llength $scan_excluded] patterns, on a chain [lrange $excluded_on_chain 0 2], matching nothing $unmatched"

set bad_ends {}
foreach chain $traced {
  set last [lindex $chain 4]
  foreach pattern $scan_excluded {
    if {[string match $pattern $last]} {
      lappend bad_ends $last
    }
  }
}
verdict "chain ends" [expr {[llength $bad_ends] == 0}] "ending on a synchronizer [lrange $bad_ends 0 2]"

# Every scan flop and clock gate takes its test enable from the port
set stray_enables {}
set enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  incr enables
  set net [[$inst findITerm SE] getNet]
  if {[driving_port $net] ne $scan_enable_port} {
    lappend stray_enables [$inst getName]
  }
}
verdict "scan enables" [expr {$enables > 0 && [llength $stray_enables] == 0}] \
  "$enables pins, [llength $stray_enables] not on $scan_enable_port [lrange $stray_enables 0 2]"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
