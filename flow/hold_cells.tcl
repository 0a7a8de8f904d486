# ==========================================================================
# hold_cells.tcl
# Removal of hold cells from setup-critical paths
# ==========================================================================

# Hold cells inserted at one stage stay when later stages move the clocks
# and wires. One on a path that misses setup by the margin is removed
# where, at every corner, the hold slack through it exceeds its own delay
# by the spare.
#
# The cells are taken out of the netlist here, because the resizer
# removes no buffer on a pin that a path search has run through
# (RSZ-0097, "is constrained"), nor one of a dont_use master. A removal
# made after a parasitics estimate stops the next repair with EST-0104, so
# a stage calls this before it estimates.
proc hold_cell_spare {name corners} {
  set input  [get_pins $name/A]
  set output [get_pins $name/Y]
  set spare 1e30
  foreach corner $corners {
    set path [find_timing_paths -path_delay min -through $output -corner $corner]
    if {$path eq ""} {
      continue
    }
    set input_arrival ""
    set output_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq $input} {
        set input_arrival [get_property $point arrival]
      } elseif {$pin eq $output} {
        set output_arrival [get_property $point arrival]
      }
    }
    if {$input_arrival eq "" || $output_arrival eq ""} {
      return -1e30
    }
    set delay [expr {$output_arrival - $input_arrival}]
    set spare [expr {min($spare, [get_property $path slack] - $delay)}]
  }
  return $spare
}

proc remove_spare_hold_cells {setup_margin spare} {
  global hold_cells corners
  set block [ord::get_db_block]
  set hold_masters [lsort -unique [lmap cell [get_lib_cells $hold_cells] {get_name $cell}]]

  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    if {[get_property $inst ref_name] ni $hold_masters} {
      continue
    }
    set slack [get_property [get_pins [get_full_name $inst]/Y] slack_max]
    if {$slack < $setup_margin} {
      lappend candidates [list [get_full_name $inst] $slack]
    }
  }

  # Hardest setup first, each judged on the timing left by the last
  set removed 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    if {[hold_cell_spare $name $corners] <= $spare} {
      continue
    }
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "Hold cells on setup-critical paths: [llength $candidates], removed: $removed"
  return $removed
}
