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
