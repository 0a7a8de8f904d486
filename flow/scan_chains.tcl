# ==========================================================================
# scan_chains.tcl
# Scan chain stitching by cell location
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set chain_in  [$block findBTerm [lindex $scan_own_chain 0]]
set chain_out [$block findBTerm [lindex $scan_own_chain 1]]
set enable    [[$block findBTerm $scan_enable_port] getNet]

# --------------------------------------------------------------------------
# Scan flops and free area
# --------------------------------------------------------------------------
set flops {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $flops] == 0} {
  error "scan: no scan flops to stitch"
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# The chain runs in bands at right angles to the edge that holds the scan
# pins, out and back, so that both ends come back to that edge. A band
# width of sqrt(3 A / N) keeps the length near its least for N flops spread
# over an area A.
set pin_box [[lindex [$chain_in getBPins] 0] getBBox]
set die [$block getDieArea]
set pins_east_west [expr {[$pin_box xMin] == [$die xMin] || [$pin_box xMax] == [$die xMax]}]
if {$pins_east_west} {
  set along 1
  set across 2
  set across_low  [$core yMin]
  set across_size [$core dy]
} else {
  set along 2
  set across 1
  set across_low  [$core xMin]
  set across_size [$core dx]
}

set free_area  [expr {double([$core dx]) * [$core dy] - $macro_area}]
set band_width [expr {sqrt(3.0 * $free_area / [llength $flops])}]
set band_count [expr {max(2, 2 * int(round($across_size / $band_width / 2.0)))}]
set band_width [expr {double($across_size) / $band_count}]

set bands [lrepeat $band_count {}]
foreach flop $flops {
  set band [expr {min($band_count - 1, int(([lindex $flop $across] - $across_low) / $band_width))}]
  lset bands $band [concat [lindex $bands $band] [list $flop]]
}

set order {}
for {set band 0} {$band < $band_count} {incr band} {
  set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
  foreach flop [lsort -real $direction -index $along [lindex $bands $band]] {
    lappend order [lindex $flop 0]
  }
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
# SDFH has only QN, so every flop inverts the chain. The record gives, for
# each position, whether its QN holds the inverse of the bit that entered
# at the scan input.
set record [open $reports/scan_chains.txt w]
puts $record "# chain: scan input, scan output, flops, output inverted"
puts $record "# flop:  position, QN inverted, instance"
puts $record "# block: scan input, scan output, instance (its own chain record applies)"
puts $record [format "chain %s %s %d %d" [$chain_in getName] [$chain_out getName] \
  [llength $order] [expr {[llength $order] % 2}]]

set previous [$chain_in getNet]
set position 0
foreach inst $order {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $enable
  set output [$inst findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_net_$position]
    $output connect $previous
  }
  puts $record [format "flop %6d %d %s" $position [expr {($position + 1) % 2}] [$inst getName]]
  incr position
}

# The scan output was tied low. Its tie cell goes once the port moves to
# the last flop.
set tied [$chain_out getNet]
$chain_out disconnect
$chain_out connect $previous
set tied_pins [$tied getITerms]
if {[llength $tied_pins] == 1 && [llength [$tied getBTerms]] == 0} {
  set tie [[lindex $tied_pins 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}
if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
  odb::dbNet_destroy $tied
}

# --------------------------------------------------------------------------
# Chains through hardened blocks
# --------------------------------------------------------------------------
# A block's scan input is joined to a port of this level by the RTL.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "scan_in"} {
      continue
    }
    set exit [[$inst findITerm scan_out] getNet]
    set exit_port ""
    foreach port [$exit getBTerms] {
      set exit_port [$port getName]
    }
    puts $record [format "block %s %s %s" [$bterm getName] $exit_port [$inst getName]]
  }
}
close $record

puts [format "Scan chain %s: %d flops in %d bands of %.2f um" [$chain_in getName] \
  [llength $order] $band_count [expr {$band_width / $dbu}]]
