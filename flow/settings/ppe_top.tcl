# ==========================================================================
# ppe_top.tcl
# Flow settings of the top level
# ==========================================================================

set design_top     ppe_top
set design_sdc     constraints/ppe_top.sdc
set clock_port     clk
set clock_period   1111

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The tile is a hardened block, read as its abstract and one timing model
# for each corner.
set map_flavours   {LVT}
set flavours       {LVT RVT SLVT}
set corners        {slow fast}
set macro_masters  {fakeram_256x64 fakeram_256x128}
set blackboxes     {ppe_tile}
set block_macros   {fakeram7_256x32}
set tile_views [file dirname $::env(BUILD_DIR)]/ppe_tile/views
set block_views [list \
  ppe_tile  $tile_views/ppe_tile.lef  $tile_views/ppe_tile_CORNER.lib]

set dont_use {
  *x1p*_ASAP7*  *xp*_ASAP7*
  ICG*
  DFFHQx4_*  DFFLQ*  DHL*  DLL*
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
set sizing_parameter      {}
set clock_gate_cell       ICGx1_ASAP7_75t_R
set clock_gate_min_flops  4
# The egress stream registers load on m_axis_tready, which arrives 500 ps
# into the cycle. A gate in front of them checks its enable at its own
# clock, about 200 ps ahead of theirs (R12: -83.9 ps at _60828_/ENA), so
# the flops on this enable keep it as a mux. The egress read request
# enable comes from the payload grant, behind the completion slices and
# the dispatcher, and its gate was clocked 264 ps ahead of the slices
# (G34: -71.8 ps at _60814_/ENA), so it stays a mux too.
set ungated_enables       {u_egress.output_load u_egress.request_taken}
set tie_high              {TIEHIx1_ASAP7_75t_L H}
set tie_low               {TIELOx1_ASAP7_75t_L L}
set min_buffer            {BUFx2_ASAP7_75t_L A Y}
set abc_driver            BUFx2_ASAP7_75t_L
set abc_load_ff           3.9

# Synthesis maps every flop to DFFHQN, which the floorplan swaps for SDFH.
# The scan flops stay free for sizing in layout.
set synth_dont_use        [concat $dont_use {SDF*}]

# The equivalence check pairs each state register with its RTL name.
set synth_keep_fsm_encoding 1

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set core_utilization  0.50
set core_margin       2.16
set scan_flop_cell    SDFHx1_ASAP7_75t_L
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25
set macro_halo        2.0
set pdn_macro_halo    1.0

# Regions from west to east: ingress, memory column, dispatcher and state
# arbiter, bus strip, tile column, egress
set tile_channel      10.8
set column_end_strip  10.8
set ingress_width     21.6
set memory_gap        4.32
set bus_strip_width   25.0
set egress_width      32.4
set memory_orient     MY

set pin_layers_horizontal  {M4 M6}
set pin_layers_vertical    {M5 M7}
set pin_groups_west {
  {s_axis_*}
}
set pin_groups_east {
  {m_axis_*}
}
set pin_groups_north {
  {s_axil_*}
  {rst_n axil_rst_n clk lite_phase}
}
set pin_groups_south {
  {scan_en test_mode scan_in* scan_out*}
}
# Each tile's chain ports sit on the west edge beside the tile, because a
# chain port at the south edge is up to 450 um from the northern tiles.
set pin_groups_beside_blocks {
  left  {scan_in* scan_out*}
}
# The clock port stands above the bus strip, 4 um west of the tile column,
# so that the roots of the tiles' spine and of the register tree run down
# the strip. At the north-east corner the spine's root crossed the column
# twice and its repeaters were legalized into channels (clock slew 269.7 ps
# at clkbuf_blocks/A in K10).
set pins_west_of_blocks {
  top {clk} 4.0
}

set min_routing_layer    M2
set max_routing_layer    M7
set clock_routing_layers M4-M7
# Clock nets are globally routed without the tree's spacing rule (GRT-0183).
set clear_clock_ndr  1

set layer_adjustments {
  M2  0.50
  M3  0.40
  M4  0.25
  M5  0.15
  M6  0.15
  M7  0.15
}
set strip_adjustments {
  M3  0.80
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Chains 0 to 7 pass through the tiles and chain 8 holds the top's own
# flops. The two stages of each reset synchronizer have an asynchronous
# clear, which no ASAP7 scan flop has. They stay off the chains, since
# test_mode takes every reset past its synchronizer in shift.
set scan_enable_port   scan_en
set scan_own_chain     {scan_in[8] scan_out[8]}
set scan_chain_count   9
set scan_excluded {
  u_clkrst.u_core_sync.stage1*       u_clkrst.u_core_sync.stage2*
  u_clkrst.u_lite_sync.stage1*       u_clkrst.u_lite_sync.stage2*
  u_clkrst.u_core_lite_sync.stage1*  u_clkrst.u_core_lite_sync.stage2*
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# M8 and M9 carry a strap pair every 12.5 um, so that each 16 um bump pad
# lands on two straps of its rail. With a pair every 25 um no VSS pad
# covered the strap over the memory column, and the memories' ground
# current crossed 20 um of M8 to the next one (VSS 2.22% at u_state.u_ctx1).
set pdn_pin_layer  M9
set pdn_straps {
  {M5  0.120  0.072   5.40   0.300}
  {M6  0.288  0.096   5.40   0.513}
  {M7  0.544  0.128  10.80   1.000}
  {M8  1.600  0.400  12.50   3.000}
  {M9  1.600  0.400  12.50   3.000}
}
set pdn_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 {0.34 0.08}}
  {M7 M8}
  {M8 M9 0.114}
}
set pdn_macro_grids {
  {fakeram_256x64 fakeram_256x128}  {{M4 M5}}
  {ppe_tile}                        {{M6 M7 {0.34 0.08}}}
}

# Each rail has a bump every 50 um in both directions, and the VSS array
# sits half a pitch off the VDD one. A bump feeds the M9 straps of its
# rail under its 16 um pad.
set bump_pitch    50.0
set bump_pad      16.0
set bump_origins {
  VDD  {25.0 25.0}
  VSS  {50.0 50.0}
}
set bump_feed_step  3.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density      0.60

# Nets between the two sides of the tile column cross in the channel
# nearest their west-side pins, behind a buffer at its east end; nets of
# more pins are left to the fanout repair.
set column_crossing_buffer    BUFx4f_ASAP7_75t_L
set column_crossing_max_pins  64

# The completion crosses the column in the cycle that ends in the
# dispatcher's input slices, and the egress take report is registered on
# the dispatcher side (architecture, Budgets, Table 7). The wirelength
# placer otherwise puts the slices and the sequence window beside the
# tiles' east-edge pins, and the next cycle crosses the column twice. They
# are anchored beside the dispatcher's other registers.
set anchored_registers {
  {dispatcher_inputs
    {u_dispatch.g_cmpl* u_dispatch.u_window.* u_dispatch.after_last*}
    {u_dispatch.*}}
}
# Packed to half their box, the 296 registers stayed that dense after the
# timing-driven pass, inside the bus strip, and the global router needed
# 34 to 44 extra iterations (G16 without them: 16) and once ran out of its
# 50 with 7 overflows at the block's north edge (G21). Filling a quarter,
# the first route took 8 minutes with 25 extra iterations and 1,068,042 um
# (G22), against 24 minutes, 42 and 1,142,764 um (G20).
set anchor_fill  0.25

# The egress data path runs from the payload memories, west of the tile
# column, to the east edge. Placed by wirelength, the output registers
# stayed with the egress FIFO beside the memories (x = 47 to 73 um in P20),
# so each output crossed the column inside its port budget (-60.6 ps at
# m_axis_tdata in S18). Fixed beside the east edge, the crossing falls on
# the FIFO-to-register path, which has the whole cycle.
set port_register_edges {
  {right {m_axis_*}}
}

# The dispatcher's broadcast nets run the height of the tile column. Placed
# unbuffered, their estimate reads a few hundred ps and their global routes
# over a ns, so repair buffers every net longer than 150 um.
set repair_design_options  {-max_wire_length 150}
set setup_margin       0

# Port buffers and repair add about five points to the planned utilization.
set placed_utilization_limit  0.60

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The tiles' gates get a spine of their own, and the earlier of spine and
# register tree is delayed at its root to balance the tiles' insertion
# delay, read from the slow view of the routed tile. Each tile's gate
# drives the tile's clock pin across its channel, so it is sized up.
set memory_clock_pin      clk
set block_clock_pin       clk
set block_gate_cell       ICGx4_ASAP7_75t_R
set block_latency_file    $tile_views/ppe_tile_slow.latency
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_buffers           {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A gate with more sinks is split into copies by location, so that every
# gated branch has about the same depth. Copies of at most 15 sinks, one
# leaf cluster of the tree builder, gave 964 gates whose branches toggle in
# idle (idle power 15.6% of full load against 15%); copies of at most 40
# gave the better global route too (-74.2 against -85.9 ps after repair).
set clock_gate_max_sinks  40
# Each memory gets two clock buffers of its own (cts.tcl)
set memory_clock_buffer   BUFx12f_ASAP7_75t_L
set memory_repeater_distance  100
set unbalanced_gates      {u_clkrst.u_lite_gate.u_icg}
set balance_buffer        BUFx4f_ASAP7_75t_L
set balance_step          20
set balance_max_stages    16
set spine_repeater_distance  75
# Repeaters along the spine's edges every 45 um at most keep its delay in
# cells, as the register tree's is, so that the two track between corners
# (flow/cts.tcl, spine_link)
set spine_branch_distance    45
# At global route the tiles' registers are balanced to come this much after
# the top's (flow/balance.tcl). The top's share of a tile input's cycle is
# 650 ps and of a tile output's 800 ps (the tile's port budgets), so a lead
# of half the difference leaves the top the same margin on both. Balanced
# to no lead, the tiles' inputs missed setup by -260.7 ps before repair
# (run G19); 47 to 104 ps late, the ten worst paths after repair, down to
# -9.4 ps, all came from rst_n (G18); 154 to 186 ps late, the outputs
# missed by -194.2 ps (S16).
set block_balance_lead  75

# Flat hold across a tile reads a few ps worse than either level alone.
set hold_margin        10
set cts_hold_setup_guard  60

# lite_clk is divided from core_clk, so the hold between them is repaired
# in a session of the fast corner alone.
set fast_hold_session  1
set grt_hold_setup_guard  30
# The fast session's setup guard reads fast delays, at which a path that
# misses setup at the slow corner keeps a few hundred ps. Its data cells
# count at this multiple of their fast delay on the late side, so that
# hold buffers keep off paths that are critical at the slow corner. Six
# HB4 cells on a slice-to-payload address path cost it 600 ps at the slow
# corner without it.
set fast_setup_derate  1.9
set hold_cells {
  */HB1xp67_ASAP7_75t_*  */HB2xp67_ASAP7_75t_*  */HB3xp67_ASAP7_75t_*  */HB4xp67_ASAP7_75t_*
}

# --------------------------------------------------------------------------
# ECO on the routed database
# --------------------------------------------------------------------------
# The last misses are repaired on extracted parasitics with small margins,
# since the ECO routes every signal net again.
set eco_setup_margin  5
set eco_hold_margin   5

# A hold cell on a setup-critical path goes where this much hold slack is
# left without it at every corner, which leaves room for the hold that
# the ECO's reroute moves. Nets changed by the repairs can be read on
# placement estimates, and slow clock branches routed again. The three
# are off: together on B6's route (E35) they left -196.7 ps of setup and
# -116.8 ps of hold after the swaps, against -172.6 ps and -25.7 ps
# without them (E33), and no run has yet taken them one at a time.
set eco_hold_cell_removal     0
set eco_hold_cell_spare       20
set eco_changed_net_estimate  0
set eco_branch_reroute        0

# One round only. A second round repairs the first round's misses, but its
# own full route leaves misses of the same size again (E19 repaired R12 to
# -27.4 ps, and F11 read -105.4 ps after the route), and it adds 75 minutes
# to a build that must end within a session.
set eco_rounds        1

# After the round, setup misses are repaired by threshold-voltage swaps
# alone, which keep every wire (flow/vt_swap.tcl)
set eco_vt_swap       1

# The ECO routes the whole block anew: an incremental route of its changed
# nets stalled for 45 minutes in E13, and every wire is rerouted anyway.
set eco_global_route  fresh
# The clock tree keeps its routes through the ECO (flow/eco.tcl)
set eco_keep_clock_wires  1
set eco_grt_iterations 30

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
# The router runs to its own end, because a capped route left markers that
# became shorts in the layout.
set route_options  {}
set block_edge_keepout  {M5 0.1 M7 0.1}

# The placer fills each gap with the flavour of its neighbours, so every
# flavour in use needs its own fillers.
set fill_cells {
  FILLERxp5_ASAP7_75t_L   FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R   FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL  FILLER_ASAP7_75t_SL
}
