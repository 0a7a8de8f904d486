# ==========================================================================
# pdn.tcl
# Power grid
# ==========================================================================

set stage_input 2_floorplan.odb
source flow/open.tcl

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------
# Each macro joins the straps that cross it above its own supply pins.
# The macro grid's halo is narrower than the rows' cut around the macro.
# With both at 2.0 um the core grid lost its rail vias on the first row
# beside two tiles (PDN-0195), and that row's ground drop read 17.6%.
foreach {masters connects} $pdn_macro_grids {
  set name [lindex $masters 0]_grid
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -halo [lrepeat 4 $pdn_macro_halo]
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

# --------------------------------------------------------------------------
# Checks and database
# --------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
