# ==========================================================================
# open.tcl
# OpenROAD session: views, corners, design and constraints
# ==========================================================================

source flow/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Views are written with one corner a session, because a session with
# several gives every view the slow corner's clock-to-output.
set level_corners $corners
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners [list $::env(CORNER)]
}

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------
# A database already holds its technology and masters.
if {[file extension $stage_input] eq ".v"} {
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $flavours] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [kit_macro_lef $master]
  }
  foreach {block lef liberty} $block_views {
    read_lef $lef
  }
}

# --------------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------------
# Standard cells come first, so that the session runs in ps and fF. The
# kit's FF RVT library has newer XOR and half-adder arcs than its SS one
# (STA-1111), some output pins carry timing groups (STA-1212), and each
# fakeram view serves both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_cell_libs $corner $flavours] {
    read_liberty -corner $corner $lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner [kit_macro_lib $master]
  }
  foreach {block lef liberty} $block_views {
    read_liberty -corner $corner [string map [list CORNER $corner] $liberty]
  }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
if {[file extension $stage_input] eq ".v"} {
  read_verilog $build/$stage_input
  link_design $design_top
} else {
  read_db $build/$stage_input
}

set_dont_use $dont_use

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
if {![info exists stage_sdc]} {
  set stage_sdc $design_sdc
}
utl::redirectStringBegin
read_sdc $stage_sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages line]} {
  error "constraints: $line"
}

# --------------------------------------------------------------------------
# Parasitics estimate
# --------------------------------------------------------------------------
# The kit's clock wire estimate is of 51 ohm/um. The tree is built on M5,
# whose 19 ohm/um is used instead.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[file extension $stage_input] ne ".v"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
}
