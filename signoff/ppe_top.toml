# ==========================================================================
# ppe_top.toml
# Sign-off configuration of the top level
# ==========================================================================

include = ["signoff/ppe_top.limits.toml", "signoff/ppe_top.bumps.toml"]
design  = "design.json"

# The top's final database holds 1.62 million instances, 1.56 million of
# them fill, and the engine about 205,000 standard cells flat, so every tool
# gets four times its usual time-out.
patience = 4

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------
# The build folder can be moved for a run with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/ppe_top/1_synth.v"
odb   = "$build/ppe_top/8_final.odb"
gds   = "$build/ppe_top/8_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ppe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_top.shift.sdc"]

# --------------------------------------------------------------------------
# Macros and hardened blocks
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "ppe_tile"
lef  = "$build/ppe_tile/views/ppe_tile.lef"
gds  = "$build/ppe_tile/8_final.gds"
lib  = { slow = "$build/ppe_tile/views/ppe_tile_slow.lib", fast = "$build/ppe_tile/views/ppe_tile_fast.lib", typical = "$build/ppe_tile/views/ppe_tile_typical.lib" }
report = "$build/signoff/ppe_tile/report.json"

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "test_mode takes both resets past their synchronizers, and they are held while the chains shift"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "synthesis"
reason = "synthesis ties the test enable of every clock gate it infers to scan_en"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops replace the plain ones in the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_tile[*].u_tile.scan_in"]
modes  = ["func"]
reason = "the functional constraints leave the scan data ports untimed, and with scan_en held at 0 every scan flop takes its functional input, so no scan_in value is ever captured in this mode"

# --------------------------------------------------------------------------
# Ports held by the interface definition
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every AXI4-Lite write is a whole word, so the write strobes are ignored"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tkeep[0]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every egress beat carries its first byte, and the only responses are OKAY and SLVERR, which differ in bit 1 alone"
