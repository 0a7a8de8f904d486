# ==========================================================================
# route.tcl
# Detailed routing and antenna check
# ==========================================================================

set ::clock_tree_built 1
set stage_input 6_grt.odb
source flow/open.tcl

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# Clock nets are routed without the tree's double spacing rule. In the
# tile's flop arrays, at up to 95% local utilization, that rule tripled
# the router's time and left markers on the clock nets for its last
# iterations.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# A block's abstract covers M4 and M6 whole, and both keep 72 nm from such
# wide metal. A via on the vertical track just outside a tile's west edge
# put its pad 53 to 61 nm from the tile, and the router left that marker to
# its last iteration in four routes (M5 in R6, R7 and E10, M7 in R8). The
# track beside each west and east edge is blocked on the listed layers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![info exists block_edge_keepout] || [[$inst getMaster] getName] ni $blackboxes} {
    continue
  }
  set box [$inst getBBox]
  foreach {layer width} $block_edge_keepout {
    set strip [expr {round($width * $units)}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $tech_layer [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  }
}

detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  {*}$route_options

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no diode
# cell, so a violation here can only be reported, and it stops the stage.
if {[check_antennas -report_file $reports/7_route_antennas.txt] > 0} {
  error "route: antenna violations, see $reports/7_route_antennas.txt"
}

# --------------------------------------------------------------------------
# Checks and database
# --------------------------------------------------------------------------
set markers 0
if {[file exists $reports/7_route_drc.rpt]} {
  set handle [open $reports/7_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
# Markers left by the router do not stop the flow. Sign-off's routing check
# counts them again, and the ECO stage routes once more.
puts "Router violations: $markers"
write_db $build/7_route.odb

# --------------------------------------------------------------------------
# Extraction for the ECO stage
# --------------------------------------------------------------------------
# A router started after extraction in the same session misreads the
# wires and routes every net again over them, so the block is extracted
# once its database is saved, and the ECO stage reads this SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_route.spef
