# ==========================================================================
# floorplan.tcl
# Die, rows, macros, pins and taps
# ==========================================================================

set stage_input 1_synth.v
source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Synthesis buffers
# --------------------------------------------------------------------------
# The mapper's buffers are dropped, so that repair after placement buffers
# from real wire lengths.
remove_buffers

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------
# Flops are counted at the area of their scan twin, which replaces them
# before the chains are stitched.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop  [[ord::get_db] findMaster $scan_flop_cell]
set scan_area [expr {$flops * double([$scan_flop getWidth] - [$plain_flop getWidth]) \
                       * [$plain_flop getHeight] / $dbu / $dbu}]

# --------------------------------------------------------------------------
# Die
# --------------------------------------------------------------------------
# Instances of one master, in the order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Heights are whole pairs of rows (0.54 um) and widths whole multiples of
# 0.432 um, which is both nine M5 tracks and eight sites.
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc round_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

switch $design_top {
  ppe_tile {
    set core_area   [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]
    # Rounding to the nearest step keeps the utilization within a point of
    # its target, where rounding both sides up lost more than one.
    set core_height [round_nearest [expr {sqrt($core_area * $core_aspect)}] 0.54]
    set core_width  [round_nearest [expr {$core_height / $core_aspect}] 0.432]
  }
  ppe_top {
    source flow/top_plan.tcl
  }
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left  $core_margin
set core_lower $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_upper [expr {$core_margin + $core_height}]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_lower $core_right $core_upper]
source $kit_dir/openRoad/make_tracks.tcl

set handle [open $reports/floorplan.txt w]
puts $handle [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $handle [format "%-22s %10.1f um2" "scan allowance" $scan_area]
puts $handle [format "%-22s %10.1f um2" "macros" $macro_area]
puts $handle [format "%-22s %10d" "flops" $flops]
puts $handle [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $handle [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $handle [format "%-22s %10.1f %%" "utilization" \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

switch $design_top {
  ppe_tile {
    # The code store sits on the south core edge behind the strip of port
    # registers, mirrored so that its pins face the fetch logic to the east.
    set code_store [instances_of fakeram7_256x32]
    if {[llength $code_store] != 1} {
      error "floorplan: expected one code store, found [llength $code_store]"
    }
    place_macro -macro_name [[lindex $code_store 0] getName] \
      -location [list [expr {$core_left + $code_store_west_strip}] $core_lower] \
      -orientation $code_store_orient
  }
  ppe_top {
    source flow/top_macros.tcl
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Pins are placed in their regions here, and again from the cell
# positions during global placement.
set pin_placement_args {}
source flow/pins.tcl

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# Each DFFHQN is rebuilt as the SDFH of its drive and flavour under its own
# name, because odb swaps only masters with the same pins. D, CLK and QN
# keep their nets, and SI and SE stay open until the chains are stitched.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $plain_name {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}
if {$swapped != $flops} {
  error "floorplan: swapped $swapped of $flops flops"
}
puts "Scan flops swapped: $swapped"

# --------------------------------------------------------------------------
# Checks and database
# --------------------------------------------------------------------------
report_design_area
write_db $build/2_floorplan.odb
