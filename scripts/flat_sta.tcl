# ==========================================================================
# flat_sta.tcl
# Flat timing of the top with its tiles as netlists
# ==========================================================================

source flow/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "flat_sta: $message"
  puts "FLAT_STA FAIL"
  exit 1
}

set started [clock seconds]
set failures 0
set notes {}

set corner [setting CORNER slow]
set mode   [setting MODE func]
if {$corner ni {slow fast}} {
  stop "CORNER must be slow or fast, not $corner"
}
set corner_name $kit_corner_tag($corner)

# TRIAL=1 lets a run go on without parasitics, and the results say so.
set trial [expr {[setting TRIAL 0] eq "1"}]

set top_netlist  [setting TOP_NETLIST  build/ppe_top/8_final.v]
set tile_netlist [setting TILE_NETLIST build/ppe_tile/8_final.v]
set top_spef     [setting TOP_SPEF     build/ppe_top/8_final_$corner.spef]
set tile_spef    [setting TILE_SPEF    build/ppe_tile/8_final_$corner.spef]
set sdc_file     [setting SDC          constraints/ppe_top.$mode.sdc]

foreach file [list $top_netlist $tile_netlist $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

set parasitics 1
foreach file [list $top_spef $tile_spef] {
  if {![file readable $file]} {
    if {!$trial} {
      stop "cannot read $file, and only a run with TRIAL=1 may go without it"
    }
    set parasitics 0
  }
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The kit's FF RVT library has newer XOR and half-adder arcs than its SS
# one (1111), some output pins carry timing groups (1212), and each fakeram
# view serves both corners (1140).
suppress_msg 1111 1212 1140

foreach lib [kit_cell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}

set memories {}
foreach file [list $top_netlist $tile_netlist] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match master} [regexp -all -inline -line {^\s*(fakeram\w*)\s} $text] {
    if {$master ni $memories} {
      lappend memories $master
    }
  }
}
if {![llength $memories]} {
  stop "no memory found in the netlists"
}
foreach master $memories {
  read_liberty [kit_macro_lib $master]
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# The tile comes in as its netlist, not as its timing model, so that every
# path through a tile is timed on its own cells and wires.
sta::redirect_string_begin
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ppe_top
set link_messages [sta::redirect_string_end]

# Taps and fill have no timing view and stay black boxes. Any other missing
# cell would cut its paths, so it stops the run.
foreach {line master} [regexp -all -inline -line {module (\S+) not found.*$} $link_messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    stop "no timing view for $master"
  }
}
if {[regexp -line {^Error.*$} $link_messages line]} {
  stop $line
}

set tiles [get_cells -filter "ref_name == ppe_tile" *]
if {[llength $tiles] != 8} {
  stop "expected eight ppe_tile instances, found [llength $tiles]"
}
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# One tile SPEF serves every copy, since the tiles are one hardened block.
if {$parasitics} {
  read_spef $top_spef
  foreach name $tile_names {
    read_spef -path $name $tile_spef
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # Drivers of no net, such as the tree's dummy loads and unused inputs,
  # have nothing to annotate.
  set section ""
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
      continue
    }
    if {$section eq "" && [string trim $line] ne ""} {
      stop "unparsed parasitic annotation line: $line"
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        stop "the annotation report names an unknown pin $name"
      }
      if {[$pin net] ne "NULL"} {
        lappend unannotated $name
      }
    }
  }
  if {$section eq ""} {
    stop "unparsed parasitic annotation report"
  }
  if {[llength $unannotated]} {
    lappend notes "[llength $unannotated] connected drivers without parasitics, such as [lindex $unannotated 0]"
    incr failures
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Any warning while the SDC is read, such as a name that matches nothing,
# stops the run.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -line {^(Warning|Error).*$} $sdc_messages line]} {
  stop "constraints: $line"
}
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave every gated register of the shift mode untimed. The
# scan enable is released instead, so shift and capture paths are timed
# together on the shift clock, which only adds paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Slack by path group
# --------------------------------------------------------------------------
# Setup and hold are both read at each corner, since hold can fail at the
# slow corner too. Path ends go into the timer's own groups: one for each
# capturing clock, one for asynchronous checks and one for unclocked path
# delays. TNS sums at most END_COUNT ends a group, and is marked where a
# group reaches it.
set end_count [setting END_COUNT 100000]
set checks {max setup min hold}

proc group_of {path_end} {
  if {[$path_end is_path_delay]} {
    return "path delay"
  }
  if {[$path_end is_gated_clock]} {
    return "gated clock"
  }
  if {[$path_end check_role] in {recovery removal}} {
    return asynchronous
  }
  if {[$path_end target_clk] eq "NULL"} {
    return unclocked
  }
  return [get_name [$path_end target_clk]]
}

set rows {}
set totals {}
foreach {check role} $checks {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set group [group_of $path_end]
    set slack [expr {1e12 * [$path_end slack]}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  if {![dict size $worst]} {
    stop "no timed path for $role"
  }

  set tns {}
  set failing {}
  set failing_ends {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count $end_count \
                      -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {1e12 * [$path_end slack]}]
    if {$slack < 0} {
      set group [group_of $path_end]
      dict set tns $group [expr {[dict exists $tns $group] ? [dict get $tns $group] + $slack : $slack}]
      dict incr failing $group
      dict set failing_ends [get_full_name [$path_end pin]] 1
    }
  }

  set role_worst [tcl::mathfunc::min {*}[dict values $worst]]
  set role_total 0.0
  foreach group [lsort [dict keys $worst]] {
    set slack [dict get $worst $group]
    set total [expr {[dict exists $tns $group] ? [dict get $tns $group] : 0.0}]
    set count [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
    set role_total [expr {$role_total + $total}]
    lappend rows [list $role $group $slack $total $count [expr {$count >= $end_count ? "at least" : ""}]]
  }
  lappend totals [list $role $role_worst $role_total [dict size $failing_ends]]
  if {$role_worst < 0} {
    incr failures
  }
}

# --------------------------------------------------------------------------
# Paths across tile boundaries
# --------------------------------------------------------------------------
# Paths into a tile pass one of its inputs and paths out of it one of its
# outputs. The clock pin carries no data path.
proc in_tile {pin} {
  set name [get_full_name $pin]
  foreach tile $::tile_names {
    if {[string first "$tile/" $name] == 0} {
      return 1
    }
  }
  return 0
}

set path_count [setting PATH_COUNT 5]
set crossing {}
foreach {check role} $checks {
  foreach direction {input output} {
    set boundary {}
    foreach tile $tiles {
      foreach pin [get_pins -of_objects $tile -filter "direction == $direction"] {
        if {[$pin port_name] ne "clk"} {
          lappend boundary $pin
        }
      }
    }
    set found [find_timing_paths -path_delay $check -through $boundary \
                 -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
      lappend notes "no $role path passes a tile $direction"
      incr failures
    }
    foreach path_end [lrange $found 0 [expr {$path_count - 1}]] {
      set start [[[$path_end path] start_path] pin]
      set end   [$path_end pin]
      set from  [expr {[in_tile $start] ? "tile" : "top"}]
      set to    [expr {[in_tile $end] ? "tile" : "top"}]
      lappend crossing [list $role "$from to $to" [expr {1e12 * [$path_end slack]}] \
                          [get_full_name $start] [get_full_name $end]]
    }
  }
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $unconstrained_report \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[string trim $line] ne "" && ![regexp {^\s+\S+$} $line]} {
    stop "unparsed check_setup line: $line"
  }
}
if {$unconstrained > 0} {
  incr failures
}

# --------------------------------------------------------------------------
# Register clocks and port reference
# --------------------------------------------------------------------------
# A register that no rising clock edge reaches has no setup or hold check,
# and check_setup does not report it. A clock gate whose test enable is
# held at 1 does this, because the timer then disables its unconditional
# clock arc.
#
# The SDC counts port delays from the mean clock arrival at the registers
# that it finds. Here those include the tiles' registers, which a top read
# with tile models does not see, so the two means are compared, on late
# arrivals at the slow corner and early ones at the fast corner.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set place [expr {[in_tile $pin] ? "tile" : "top"}]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      if {[dict exists $found $clock]} {
        set latency [tcl::mathfunc::$side [dict get $found $clock] $latency]
      }
      dict set found $clock $latency
    }
  }
  $paths finish
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock latency} $found {
    dict lappend arrivals $clock,$place $latency
  }
}
if {[llength $unclocked]} {
  lappend notes "[llength $unclocked] registers get no rising clock edge, such as [lindex $unclocked 0]"
  incr failures
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
puts ""
puts [format "%-16s %s" "Mode, corner" "$mode, $corner_name"]
puts [format "%-16s %s" "Constraints" $sdc_file]
puts [format "%-16s %s" "Parasitics" [expr {$parasitics ? "$top_spef, $tile_spef" : "none, trial run"}]]
puts [format "%-16s %d" "Unconstrained" $unconstrained]
puts [format "%-16s %d" "Unclocked" [llength $unclocked]]
puts [format "%-16s %d s" "Run time" [expr {[clock seconds] - $started}]]
foreach note $notes {
  puts [format "%-16s %s" "Note" $note]
}

puts ""
puts [format "%-6s %-6s %-6s %12s %14s %10s" "Mode" "Corner" "Check" "WNS (ps)" "TNS (ps)" "Failing"]
foreach row $totals {
  lassign $row role slack total count
  puts [format "%-6s %-6s %-6s %12.1f %14.1f %10d" $mode $corner_name $role $slack $total $count]
}

puts ""
puts [format "%-6s %-16s %12s %14s %10s" "Check" "Path group" "WNS (ps)" "TNS (ps)" "Failing"]
foreach row $rows {
  lassign $row role group slack total count bound
  puts [format "%-6s %-16s %12.1f %14.1f %10d %s" $role $group $slack $total $count $bound]
}

puts ""
puts [format "%-6s %-12s %10s  %-50s %s" "Check" "Crossing" "Slack (ps)" "Startpoint" "Endpoint"]
foreach row $crossing {
  puts [format "%-6s %-12s %10.1f  %-50s %s" {*}$row]
}

puts ""
puts [format "%-10s %16s %16s %12s" "Clock" "Top mean (ps)" "Flat mean (ps)" "Shift (ps)"]
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex [split $key ,] 0}]] {
  set top  [expr {[dict exists $arrivals $clock,top] ? [dict get $arrivals $clock,top] : {}}]
  set all  [concat $top [expr {[dict exists $arrivals $clock,tile] ? [dict get $arrivals $clock,tile] : {}}]]
  if {![llength $top]} {
    continue
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "%-10s %16.1f %16.1f %12.1f" $clock $top_mean $all_mean [expr {$all_mean - $top_mean}]]
}

puts ""
if {$failures} {
  puts "FLAT_STA FAIL"
  exit 1
}
puts [expr {$parasitics ? "FLAT_STA PASS" : "FLAT_STA PASS (trial run without parasitics)"}]
