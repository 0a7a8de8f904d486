# ==========================================================================
# kit.tcl
# ASAP7 views by corner and threshold flavour
# ==========================================================================

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir  $kit_dir/lib/NLDM
set kit_lef_dir  $kit_dir/lef
set kit_site     asap7sc7p5t
set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------
# The SS corner is 0.63 V and 100 C, FF 0.77 V and 25 C.
set kit_corner_tag(slow)    SS
set kit_corner_tag(fast)    FF
set kit_corner_tag(typical) TT

# Every library pin of the kit has a 320 ps slew limit (max_transition)
set kit_max_slew  320.0

set kit_flavour_tag(LVT)  L
set kit_flavour_tag(RVT)  R
set kit_flavour_tag(SLVT) SL

# --------------------------------------------------------------------------
# Standard cells
# --------------------------------------------------------------------------
proc kit_cell_libs {corner flavours} {
  global kit_lib_dir kit_corner_tag
  set tag $kit_corner_tag($corner)
  set files {}
  foreach flavour $flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  return $files
}

proc kit_cell_lefs {flavours} {
  global kit_lef_dir kit_flavour_tag
  set files {}
  foreach flavour $flavours {
    lappend files $kit_lef_dir/asap7sc7p5t_28_$kit_flavour_tag($flavour)_1x_220121a.lef
  }
  return $files
}

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------
# The fakeram views are typical only and serve every corner.
proc kit_macro_lib {master} {
  return $::kit_lib_dir/$master.lib
}

proc kit_macro_lef {master} {
  return $::kit_lef_dir/$master.lef
}
