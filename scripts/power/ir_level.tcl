# ==========================================================================
# ir_level.tcl
# Static IR drop of one level at 1.25 times full load
# ==========================================================================

source flow/kit.tcl
read_db $::env(DATABASE)
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set output $::env(IR_OUTPUT)
set scale  1.25
set supply 0.7

# --------------------------------------------------------------------------
# Units and resistances
# --------------------------------------------------------------------------
# No cell Liberty is read, so that PSM takes each instance's power from the
# figures below alone. It adds a user power to the Liberty one instead of
# replacing it. An unused kit memory view sets the units.
read_liberty [kit_macro_lib fakeram7_64x21]
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
source $kit_dir/setRC.tcl

# The kit has no resistance for M8 and M9, and PSM stops on a zero
# (PSM-0021). They get 10 ohm/um, which at their 0.04 um width is the
# 0.40 ohm per square of M7, as sign-off takes them.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# --------------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------------
# Standard cells draw their full-window power times the scale. SRAMs draw
# the fixed figures, and a tile its own scaled cells plus its code store.
set macro_power(fakeram7_256x32) 1.5e-3
set macro_power(fakeram_256x64)  2.5e-3
set macro_power(fakeram_256x128) 4.0e-3

set file [open $::env(INSTANCE_POWERS)]
while {[gets $file line] >= 0} {
  # Names hold backslashes, so the line is split and not read as a list.
  if {[string index $line 0] ne "#"} {
    lassign [split $line " "] name power
    set cell_power($name) $power
  }
}
close $file

foreach {tile power} $::env(TILE_POWERS) {
  set tile_power($tile) $power
}

set cells   0.0
set macros  0.0
set missing {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[info exists macro_power($master)]} {
    # Sign-off adds the fixed figure to the SRAM's own Liberty power.
    set power  [expr {$macro_power($master) + $scale * $cell_power($name)}]
    set macros [expr {$macros + $power}]
  } elseif {$master eq "ppe_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} $name match index] || ![info exists tile_power(tile$index)]} {
      lappend missing $name
      continue
    }
    set cells  [expr {$cells + $scale * $tile_power(tile$index)}]
    set macros [expr {$macros + $macro_power(fakeram7_256x32)}]
    set power  [expr {$scale * $tile_power(tile$index) + $macro_power(fakeram7_256x32)}]
  } elseif {[info exists cell_power($name)]} {
    set power [expr {$scale * $cell_power($name)}]
    set cells [expr {$cells + $power}]
  } else {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend missing $name
    }
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
}
if {[llength $missing] > 0} {
  error "ir_level: no power for [llength $missing] instances, such as [lindex $missing 0]"
}
puts [format "IR power cells %.6e macros %.6e" $cells $macros]

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
# A tile is fed at its own supply pins, as the top feeds it. The top is fed
# from its bump array, each bump a square of the pad's size.
set sources(VDD) {}
set sources(VSS) {}
if {$::env(LEVEL) eq "ppe_top"} {
  source flow/settings/ppe_top.tcl
  foreach name {bump_pitch bump_pad bump_origins} {
    if {![info exists $name]} {
      error "ir_level: the top's settings give no $name"
    }
  }
  set die [$block getDieArea]
  foreach {net origin} $bump_origins {
    lassign $origin origin_x origin_y
    set sources($net) $output/$net.vsrc
    set file [open $sources($net) w]
    set bumps 0
    for {set x $origin_x} {$x < [$die xMax] / double($units)} {set x [expr {$x + $bump_pitch}]} {
      for {set y $origin_y} {$y < [$die yMax] / double($units)} {set y [expr {$y + $bump_pitch}]} {
        puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $bump_pad [expr {$net eq "VDD" ? $supply : 0.0}]]
        incr bumps
      }
    }
    close $file
    puts "IR bumps $net $bumps"
  }
} else {
  foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    if {$pins == 0} {
      error "ir_level: $net has no block pins to feed it"
    }
    puts "IR pins $net $pins"
  }
}

# --------------------------------------------------------------------------
# Analysis
# --------------------------------------------------------------------------
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file $output/$net.voltage.csv]
  if {$sources($net) ne ""} {
    lappend options -vsrc $sources($net)
  }
  utl::redirectStringBegin
  analyze_power_grid {*}$options
  set report [utl::redirectStringEnd]
  puts $report
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $report match drop]
      || ![regexp -line {^Total power\s*:\s*(\S+) W} $report match total]} {
    error "ir_level: no IR report for $net"
  }
  puts [format "IR result %s drop %.6e power %.6e" $net $drop $total]
}
