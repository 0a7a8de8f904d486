# ==========================================================================
# eco.tcl
# Timing repair on the routed database
# ==========================================================================

# A level can take a second round on the first round's database, since
# every round routes all signal nets again and leaves misses of its own.
source flow/settings/$::env(LEVEL).tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {![info exists eco_rounds]} {
  set eco_rounds 1
}
if {$eco_round > $eco_rounds} {
  puts "ECO round $eco_round: the level takes $eco_rounds"
  exit
}
set eco_input [expr {$eco_round == 1 ? "7_route" : "7_eco"}]

set ::clock_tree_built 1
set stage_input $eco_input.odb
source flow/open.tcl

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------
# The route stage extracts the block after saving it, since the router
# misreads the wires of a block extracted in its own session (444,456
# markers in a trial).
foreach corner $corners {
  read_spef -corner $corner $build/$eco_input.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Cells that stay are locked, so that only new and resized cells move in
# legalization.
set before {}
set eco_moved {}
foreach inst [$block getInsts] {
  lappend before [$inst getName] [[$inst getMaster] getName]
}
array set master_before $before

# The ECO's global route is incremental, or made anew where the level's
# settings ask for it (eco_global_route fresh): the incremental route of
# the top's changed nets had not ended 45 minutes after it began in E13,
# while the stage's first route takes 8 to 10 minutes on the same
# placement (G22, G23). Every signal wire is routed again in either case.
if {![info exists eco_global_route]} {
  set eco_global_route incremental
}
if {$eco_global_route eq "incremental"} {
  global_route -start_incremental
}

# --------------------------------------------------------------------------
# Hold cells on setup-critical paths
# --------------------------------------------------------------------------
# R14's worst path, into payload bank 0's write data, carried two HB4 cells
# of 337 ps at SS with 140.6 ps of hold slack at FF. The hold repair below
# puts back what the reroute needs.
if {[info exists eco_hold_cell_removal] && $eco_hold_cell_removal} {
  source flow/hold_cells.tcl
  remove_spare_hold_cells $eco_setup_margin $eco_hold_cell_spare
}

# --------------------------------------------------------------------------
# Clock leaf split
# --------------------------------------------------------------------------
# A leaf net whose sinks lie far apart has a slew set by its wire, which a
# stronger driver does not shorten. Its driver gets a copy beside the half
# of the sinks on the far side of the longer axis, and both copies share
# the input net, so that the sinks keep their depth in the tree. Names made
# in a later round carry its number, since it can split a leaf of the first.
#
# A net that also drives clock buffers is a branch and is not split. Its
# slew comes from the wire between its driver and their group, which a move
# of the driver hands to the parent net: in E27 the branch
# clknet_4_11__leaf_clk_regs (one flop, twelve buffers 100 um away) was
# split, its copy loaded the parent net with 72.5 fF, and a register group
# was clocked 275 ps late. For the same reason the copy and the driver move
# at most eco_clock_split_reach from the driver's place.
set round_tag [expr {$eco_round > 1 ? $eco_round : ""}]
set leaf_slews [dict create]
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set slew [get_property $pin slew_max]
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
  if {![dict exists $leaf_slews $net] || $slew > [dict get $leaf_slews $net]} {
    dict set leaf_slews $net $slew
  }
}
# The tree's dummy loads (clkload) drive nothing and count as sinks
proc clock_load_drives {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set split_leaves {}
set slow_branches {}
dict for {net worst} $leaf_slews {
  if {$worst <= $eco_clock_slew} {
    continue
  }
  set driver ""
  set loads {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      if {![dict exists $register_clock_pins $iterm] && [clock_load_drives [$iterm getInst]]} {
        set branch 1
      }
    }
  }
  if {$branch} {
    puts [format "Clock branch not split: %s, %.1f ps" [$net getName] $worst]
    lappend slow_branches $net
  } elseif {$driver ne "" && [llength $loads] >= 2} {
    lappend split_leaves [list $net $driver $loads $worst]
  }
}

proc split_place {inst origin_x origin_y x y reach} {
  set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
  if {$distance > $reach} {
    set x [expr {$origin_x + round(($x - $origin_x) * double($reach) / $distance)}]
    set y [expr {$origin_y + round(($y - $origin_y) * double($reach) / $distance)}]
  }
  $inst setLocation $x $y
}

set split_reach [expr {round($eco_clock_split_reach * [$block getDbUnitsPerMicron])}]

foreach leaf $split_leaves {
  lassign $leaf net driver loads worst
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]

  lassign [$driver getLocation] origin_x origin_y
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_leaf$round_tag]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set far [odb::dbNet_create $block [$net getName]_leaf$round_tag]
  $far setSigType CLOCK
  [$clone findITerm $output] connect $far

  set sum_x 0
  set sum_y 0
  foreach load [lrange $sorted $half end] {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $far
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $sorted] - $half}]
  split_place $clone $origin_x $origin_y [expr {$sum_x / $count}] [expr {$sum_y / $count}] $split_reach
  $clone setPlacementStatus PLACED

  # The driver moves to the middle of the sinks that it keeps
  set sum_x 0
  set sum_y 0
  foreach load [lrange $sorted 0 [expr {$half - 1}]] {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  split_place $driver $origin_x $origin_y [expr {$sum_x / $half}] [expr {$sum_y / $half}] $split_reach
  lappend eco_moved [$driver getName]
  puts [format "Clock leaf split: %s, %d sinks, %.1f ps" [$net getName] [llength $loads] $worst]
}
puts "Clock leaves split: [llength $split_leaves]"

# A later round with nothing left to repair keeps the database it read
if {$eco_round > 1 && [llength $split_leaves] == 0
    && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  puts "ECO round $eco_round: nothing to repair"
  exit
}

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# A net that the repair changes loses its extracted parasitics, and without
# an estimate the resizer reads it on the wire-load model, which has no wire
# (EST-0027). Placement estimates therefore go in under the extraction,
# which is read again over them once the hold cells and clock leaves above
# have changed the netlist (an estimate made before those changes stops the
# repair with EST-0104). On R14 the electrical repair read -53.5 ps on the
# wire-load model, and a global route of its result -134.5 ps (-1.4 ps
# before it).
if {[info exists eco_changed_net_estimate] && $eco_changed_net_estimate} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build/$eco_input.spef
  }
  report_worst_slack -max -digits 1
}
# Long nets with many loads (the scan enable among them) can miss the slew
# limit once their wires are extracted. The whole route that follows moves
# wires, so repair keeps a margin (22 pins of the scan enable and of hold
# cells' inputs read up to 367 ps against 320 after it in a clean build).
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose

# Hold cells are weak drivers on long chain links
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose

# --------------------------------------------------------------------------
# Signal nets still over the slew target
# --------------------------------------------------------------------------
# Repair leaves a net whose extracted wire, not its driver, sets the slew
# (16 scan-enable pins at 354 to 359 ps, 60 um from a BUFx16f). The half of
# such a net's loads farthest from its driver gets a buffer of its own
# beside them. Nets within the repair's margin of their limit are taken
# too, since the whole route that follows lengthens some wires: in build
# B4 the tile's scan-enable net233, left inside the margin, read 342.6 ps
# against 320 ps after it. The report reads them against a design limit
# lowered by the margin, which a limit above every library limit lifts
# again.
set report_file $reports/7_eco_slew.txt
set_max_transition [expr {$kit_max_slew * (1 - $eco_slew_margin / 100.0)}] [current_design]
report_check_types -max_slew -violators > $report_file
set_max_transition 1000 [current_design]
set handle [open $report_file]
set slow_nets [dict create]
set split_count 0
set dbu [$block getDbUnitsPerMicron]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]]
    if {$net ne ""} {
      dict set slow_nets [string map {[ \\[ ] \\]} [get_full_name $net]] 1
    }
  }
}
close $handle
foreach net_name [dict keys $slow_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }
  lassign $driver driver_x driver_y
  set ranked [lsort -integer -index 3 [lmap load $loads {
    lassign $load name x y
    list $name $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set pins {}
  foreach load $far {
    lappend pins [get_pins [lindex $load 0]]
  }
  incr split_count
  insert_buffer -buffer_cell $eco_split_buffer -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]] \
    -buffer_name eco${round_tag}_split$split_count -net_name eco${round_tag}_split_net$split_count
  puts "Slew split: $net_name, [llength $far] of [llength $loads] loads"
}
puts "Signal nets split: $split_count"

# The buffers of both repairs and of the split can take setup again
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]
      || $name in $eco_moved} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO cells new or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every signal net loses its wires and is routed again from its guide. An
# incremental route of only the changed nets and their neighbours stopped
# with DRT-1231 on an unchanged flop's pin, and a second route in the same
# session then stood at 141 markers. A full route takes about a quarter of
# an hour once the clock nets have no spacing rule.
#
# A level that keeps its clock wires (eco_keep_clock_wires) routes again only
# the clock nets of the split leaves: with every clock net routed anew, the
# tree's latencies moved under the repaired paths (F11: hold +5.0 ps on
# R12's extraction, -46.9 ps after the route).
#
# A clock net on a cell that the repair resized or moved is routed again
# too, since its kept wire no longer reaches the cell's pin: in F12 four
# leaves stood open at flops that the repair had sized up (SDFHx1 to
# SDFHx2, SDFHx2 to SDFHx4), which sign-off's LVS found (S22).
#
# So is a branch over the slew target where the settings ask for it
# (eco_branch_reroute), since its slew comes from its route: in R14
# clknet_4_11__leaf_clk_regs had 264 um of wire, mostly M5, to loads
# 100 um from its driver, and 412.5 ps of slew.
set rerouted_clocks {}
if {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires} {
  if {[info exists eco_branch_reroute] && $eco_branch_reroute} {
    set rerouted_clocks $slow_branches
  }
  foreach leaf $split_leaves {
    lassign $leaf net driver
    lappend rerouted_clocks $net [$block findNet [$net getName]_leaf$round_tag]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend rerouted_clocks [$iterm getNet]
      }
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && $net ni $rerouted_clocks} {
        lappend rerouted_clocks $net
      }
    }
  }
  puts "ECO clock nets routed again: [llength $rerouted_clocks]"
}
set touched 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [info exists eco_keep_clock_wires] && $eco_keep_clock_wires
      && $net ni $rerouted_clocks} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr touched
}
puts "ECO nets rerouted: $touched, clock nets kept: $kept"
if {$eco_global_route eq "incremental"} {
  global_route -end_incremental
} else {
  source flow/grt_setup.tcl
  pin_access
  # The fresh route may end with a few overflowing edges, which the
  # detailed router resolves: on G20's ECO (E14) 50 extra iterations took
  # 36 minutes at 4 threads and left 83 overflows, against 25 iterations
  # in the stage's first route of P20. The router's markers are checked
  # in the routing check of sign-off.
  puts "ECO global route began at [clock format [clock seconds] -format %T]"
  global_route -congestion_iterations $eco_grt_iterations -allow_congestion \
    -congestion_report_file $reports/7_eco_congestion.rpt -verbose
  puts "ECO global route ended at [clock format [clock seconds] -format %T]"
}
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 {*}$route_options
global_connect

# --------------------------------------------------------------------------
# Checks and database
# --------------------------------------------------------------------------
set markers 0
if {[file exists $reports/7_eco_drc.rpt]} {
  set handle [open $reports/7_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router violations: $markers"
write_db $build/7_eco.odb

# The next round and the threshold-voltage swaps (flow/vt_swap.tcl) read
# this database's parasitics, extracted once it is saved, as in the route
# stage.
if {$eco_round < $eco_rounds || ([info exists eco_vt_swap] && $eco_vt_swap)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/7_eco.spef
}
