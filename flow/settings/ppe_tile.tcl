# ==========================================================================
# ppe_tile.tcl
# Flow settings of the core tile
# ==========================================================================

set design_top     ppe_tile
set design_sdc     constraints/ppe_tile.sdc
set clock_port     clk
set clock_period   1111
# The top keeps the slew at the tile's input pins within this budget (ps).
# The timing model's constraints at the pins do not depend on the input
# slew, so the slow and typical views are written at the budget (setup at
# its worst) and the fast view at no slew (hold at its worst), and each
# input pin of the views carries the budget as its max_transition, which
# the top's repair and sign-off's electrical check then hold (views.tcl).
set input_slew_budget  150

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# LVT maps the logic. RVT holds the kit clock gate and SLVT is left to
# timing repair, which keeps the SLVT share low.
set map_flavours   {LVT}
set flavours       {LVT RVT SLVT}
set corners        {slow fast}
set macro_masters  {fakeram7_256x32}
set blackboxes     {}
set block_macros   {}
set block_views    {}

set dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  ICG*
  DFFHQx4_*  DFFLQ*  DHL*  DLL*
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Trial sizes of the tile come from make's THREADS.
set sizing_parameter      THREADS
set clock_gate_cell       ICGx1_ASAP7_75t_R
set clock_gate_min_flops  4
set tie_high              {TIEHIx1_ASAP7_75t_L H}
set tie_low               {TIELOx1_ASAP7_75t_L L}
set min_buffer            {BUFx2_ASAP7_75t_L A Y}
set abc_driver            BUFx2_ASAP7_75t_L
set abc_load_ff           3.9

# Synthesis maps every flop to DFFHQN, which the floorplan swaps for SDFH.
# The scan flops stay free for sizing in layout.
set synth_dont_use        [concat $dont_use {SDF*}]

set synth_keep_fsm_encoding 0

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set core_utilization  0.54
set core_aspect       0.5
set core_margin       1.08
set scan_flop_cell    SDFHx1_ASAP7_75t_L
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25
set macro_halo        2.0
set pdn_macro_halo    2.0

# Code store in the western third, south edge, pins facing east
set code_store_west_strip  14.0
set code_store_orient      MY

# Pin groups along each edge, from south to north
set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5}
set pin_groups_west {
  {code_*}
  {state_*}
  {clk rst_n scan_en test_mode scan_in scan_out}
  {disp_*}
}
set pin_groups_east {
  {cmd_*}
  {cmpl_*}
}
set pin_groups_north {}
set pin_groups_south {}

set min_routing_layer   M2
set max_routing_layer   M6
set clock_routing_layers M4-M6

set clear_clock_ndr  0

# M2 and M3 carry the cells' pin access, so global routing leaves them the
# most room and pushes long wires up to M4 to M6.
set layer_adjustments {
  M2  0.50
  M3  0.40
  M4  0.25
  M5  0.15
  M6  0.15
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# One chain through every flop of the tile
set scan_enable_port   scan_en
set scan_own_chain     {scan_in scan_out}
set scan_chain_count   1
set scan_excluded      {}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set pdn_pin_layer  M6
set pdn_straps {
  {M5  0.120  0.072  5.40  0.300}
  {M6  0.288  0.096  5.40  0.513}
}
set pdn_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set pdn_macro_grids {
  {fakeram7_256x32}  {{M4 M5}}
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density      0.62
set setup_margin       0
set repair_design_options  {}

# Port buffers and repair add about five points to the planned utilization.
set placed_utilization_limit  0.62

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The tree stays shallow to keep the tile's insertion delay, which the top
# must balance, low.
set memory_clock_pin      clk
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_buffers           {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_max_sinks  40
set unbalanced_gates      {}

# Hold inside the tile reads a few ps worse in flat timing than alone, so
# the tile keeps a margin for the top.
set hold_margin        10

# Hold buffers keep this much setup slack at each stage, because global
# routing takes up to 90 ps from the placement estimate and a delay cell
# on a shared net slows every endpoint behind it.
set cts_hold_setup_guard  60

set fast_hold_session  0
set grt_hold_setup_guard  30
set hold_cells {
  */HB1xp67_ASAP7_75t_*  */HB2xp67_ASAP7_75t_*  */HB3xp67_ASAP7_75t_*  */HB4xp67_ASAP7_75t_*
}

# --------------------------------------------------------------------------
# ECO on the routed database
# --------------------------------------------------------------------------
# The last misses are repaired on extracted parasitics. The full route
# that follows moved the worst setup path by 11 ps in a clean build, so
# setup keeps a margin of 15 ps.
set eco_setup_margin  15
set eco_hold_margin   10

# A clock leaf whose slowest sink reads more than this at the slow corner
# is split, which keeps every clock pin within sign-off's 60 ps at TT. The
# split's copy and its driver move at most 30 um, since the wire's delay
# grows with the square of its length (100 um of the top's clock wire read
# 412 ps of slew in R14).
set eco_clock_slew    50
set eco_clock_split_reach  30
set eco_slew_margin   20
set eco_split_buffer  BUFx8_ASAP7_75t_L

# --------------------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------------------
set route_options  {}

# Fill goes in after routing, so it holds no decap, whose metal could
# break spacing to the wires.
# The placer fills each gap with the flavour of its neighbours, so every
# flavour in use needs its own fillers.
set fill_cells {
  FILLERxp5_ASAP7_75t_L   FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R   FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL  FILLER_ASAP7_75t_SL
}
