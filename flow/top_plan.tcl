# ==========================================================================
# top_plan.tcl
# Top-level core size from the tile column
# ==========================================================================

# --------------------------------------------------------------------------
# Tile column
# --------------------------------------------------------------------------
set tile_master [[ord::get_db] findMaster ppe_tile]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tile_count  [llength [instances_of ppe_tile]]

set column_height [expr {$tile_count * $tile_height + ($tile_count - 1) * $tile_channel}]
set core_height   [round_up [expr {$column_height + 2 * $column_end_strip}] 0.54]

# --------------------------------------------------------------------------
# Memory column
# --------------------------------------------------------------------------
set memory_width  0.0
set memory_height 0.0
set memories      {}
foreach master $macro_masters {
  foreach inst [instances_of $master] {
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set memory_width  [expr {max($memory_width, $width)}]
    set memory_height [expr {$memory_height + $height}]
    lappend memories $inst
  }
}
set memory_height [expr {$memory_height + ([llength $memories] - 1) * $memory_gap}]
if {$memory_height > $core_height} {
  error "floorplan: the memory column ($memory_height um) is taller than the core"
}

# --------------------------------------------------------------------------
# Widths
# --------------------------------------------------------------------------
# The top's own cells fill the ingress, dispatch, strip and egress regions
# at the set utilization. The dispatch region takes what the others leave.
set logic_width    [expr {($cell_area + $scan_area) / ($core_utilization * $core_height)}]
set dispatch_width [expr {max(2 * $macro_halo + 10.0,
                              $logic_width - $ingress_width - $bus_strip_width - $egress_width)}]

set memory_x [expr {$ingress_width + $macro_halo}]
set column_x [round_up [expr {$memory_x + $memory_width + $macro_halo + $dispatch_width \
                              + $bus_strip_width}] 0.432]
set core_width [round_up [expr {$column_x + $tile_width + $egress_width}] 0.432]
