# ==========================================================================
# top_macros.tcl
# Top-level placement of memories and tiles
# ==========================================================================

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------
# Tile 0 is the south tile. The column is centred on the core height.
set tile_y [expr {$core_lower + ($core_height - $column_height) / 2}]
foreach tile [instances_of ppe_tile] {
  place_macro -macro_name [$tile getName] \
    -location [list [expr {$core_left + $column_x}] $tile_y] -orientation R0
  set tile_y [expr {$tile_y + $tile_height + $tile_channel}]
}

# The channels between the tiles and the strips at the column's ends carry
# the wires round the tiles. The placer filled them with the completion
# logic (4,175 cells in P16), which then sat between the tiles' east pins
# and the dispatcher, and global route detoured round it. Soft blockages
# keep the placer out and leave room for repair buffers.
set edges {}
foreach tile [instances_of ppe_tile] {
  set box [$tile getBBox]
  set column_left  [expr {double([$box xMin]) / $dbu}]
  set column_right [expr {double([$box xMax]) / $dbu}]
  lappend edges [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}
set edges [concat $core_lower [lsort -real $edges] [expr {$core_lower + $core_height}]]
foreach {bottom top} $edges {
  if {$top - $bottom > 0.1} {
    create_blockage -region [list $column_left $bottom $column_right $top] -soft
  }
}

# --------------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------------
# The two context banks sit at the middle of the column, nearest every
# tile's state port, with two payload banks on each side. The column is
# centred on the core height and mirrored so that the pins face east.
set payload [instances_of fakeram_256x128]
set context [instances_of fakeram_256x64]
set stack [concat [lrange $payload 0 1] $context [lrange $payload 2 end]]

set memory_y [expr {$core_lower + ($core_height + $memory_height) / 2}]
foreach memory $stack {
  set height [expr {double([[$memory getMaster] getHeight]) / $dbu}]
  set memory_y [expr {$memory_y - $height}]
  place_macro -macro_name [$memory getName] \
    -location [list [expr {$core_left + $memory_x}] $memory_y] -orientation $memory_orient
  set memory_y [expr {$memory_y - $memory_gap}]
}
