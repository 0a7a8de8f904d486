# ==========================================================================
# balance.tcl
# Balance of the blocks' clock spine against the register tree
# ==========================================================================
# The registers' mean clock latency is compared with the mean latency at
# the blocks' clock pins plus the blocks' own insertion delay, read from
# their slow views, at the slow corner, on the parasitics that the calling
# stage has estimated. The blocks are to come block_balance_lead after the
# registers (0 where the level gives none). The earlier side gets buffers
# in front of its root, the buffer that the clock port's net drives on
# that side.

proc balance_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Latencies of the two sides: blocks (pins plus insertion) and registers
proc balance_latencies {} {
  global blackboxes block_clock_pin block_latency_file
  # The arrival property needs a timed graph, which a session that has not
  # yet timed anything does not have (a crash in pinVertices).
  report_worst_slack -max -digits 1
  set handle [open $block_latency_file]
  set insertion [lindex [read $handle] 0]
  close $handle
  set block_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blackboxes} {
      lappend block_pins [get_pins [$inst getName]/$block_clock_pin]
    }
  }
  set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
  if {[llength $block_pins] == 0 || [llength $register_pins] == 0} {
    error "balance: no block clock pins or no registers"
  }
  return [list [expr {[balance_mean $block_pins] + $insertion}] [balance_mean $register_pins]]
}

# The buffer on the clock port's net whose buffered subtree reaches the
# given instance's input pin
proc balance_root {inst pin} {
  global clock_port
  set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set net [[$inst findITerm $pin] getNet]
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $port_net} {
      if {$root eq ""} {
        error "balance: [$inst getName] sits on the clock port's net"
      }
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "balance: the clock of [$inst getName] passes [expr {$driver eq "" ? "no buffer" : [$driver getName]}] before the port"
    }
    set root $driver
    set net [[$driver findITerm A] getNet]
  }
  error "balance: no clock port above [$inst getName]"
}

# Location of an instance in um
proc balance_location {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc balance_blocks {} {
  global blackboxes block_clock_pin clock_port balance_buffer balance_step balance_max_stages
  global block_balance_lead
  set lead [expr {[info exists block_balance_lead] ? $block_balance_lead : 0.0}]
  set block [ord::get_db_block]

  # Spine side: above the first block's clock gate. Register side: above
  # the register tree's root buffer.
  set gate ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blackboxes} {
      foreach iterm [[[$inst findITerm $block_clock_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
      break
    }
  }
  set main [$block findInst clkbuf_0_$clock_port]
  if {$gate eq "" || $main eq "NULL"} {
    error "balance: no block clock gate or no root buffer clkbuf_0_$clock_port"
  }
  set roots(spine)     [balance_root $gate CLK]
  set roots(registers) [balance_root $main A]
  if {$roots(spine) eq $roots(registers)} {
    error "balance: spine and register tree share the root [$roots(spine) getName]"
  }

  # insert_buffer legalizes each buffer with the detailed placer, which a
  # session must have run once (else a crash in pointOffMacro).
  detailed_placement

  lassign [balance_latencies] blocks_at registers_at
  puts [format "Balance on global routes: blocks %.1f ps, registers %.1f ps, lead %.1f ps, roots %s and %s" \
          $blocks_at $registers_at $lead [$roots(spine) getName] [$roots(registers) getName]]
  set stages 0
  while {abs($blocks_at - $registers_at - $lead) > $balance_step / 2.0 && $stages < $balance_max_stages} {
    set early [expr {$blocks_at - $registers_at > $lead ? "registers" : "spine"}]
    set root $roots($early)
    set port_net [[$block findBTerm $clock_port] getNet]
    insert_buffer -buffer_cell $balance_buffer -net [get_nets [$port_net getName]] \
      -load_pins [get_pins [$root getName]/A] -location [balance_location $root] \
      -buffer_name clkbuf_balance_grt -net_name clk_balance_grt
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set roots($early) [$iterm getInst]
      }
    }
    incr stages
    estimate_parasitics -global_routing
    lassign [balance_latencies] blocks_at registers_at
  }
  puts [format "Balance on global routes: %d stages, registers %.1f ps against blocks %.1f ps" \
          $stages $registers_at $blocks_at]
}

proc balance_report {when} {
  lassign [balance_latencies] blocks_at registers_at
  puts [format "Balance %s: registers %.1f ps against blocks %.1f ps" \
          $when $registers_at $blocks_at]
}
