# ==========================================================================
# ppe_tile.toml
# Sign-off configuration of the core tile
# ==========================================================================

include = "signoff/ppe_tile.limits.toml"
design  = "designs/ppe_tile.json"

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------
# The build folder can be moved for a run with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/ppe_tile/1_synth.v"
odb   = "$build/ppe_tile/8_final.odb"
gds   = "$build/ppe_tile/8_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ppe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ppe_tile.shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The tile's share of each top-level path, as derived in its SDC.
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.8]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The tile is tested where it stands, in the top's testbench, which also
# needs the top's memories.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------
# cmpl_idle only feeds the tile's clock gate at the top, so the top's bench
# cannot see it. The tile's own bench checks it at the tile's ports.
[[extra_bench]]
top      = "ppe_tile_tb"
files    = ["tb/ppe_tb_pkg.sv", "model/ppe_model.sv", "tb/ppe_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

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
reason = "scan flops replace the plain ones in the floorplan, and the chain is stitched after global placement"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "both levels share one scan interface, and the tile has no reset synchronizer for test_mode to bypass"
