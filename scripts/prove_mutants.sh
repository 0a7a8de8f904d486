#!/usr/bin/env bash
# ==========================================================================
# prove_mutants.sh
# Equivalence proofs of the top's surviving mutants
# ==========================================================================

set -u

RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/mutant_proof}
CODE_PIPE_PATCH=${CODE_PIPE_PATCH:-tests/cases/mutant_proof/code_pipe_load_inverted.patch}
PROOF_SECONDS=${PROOF_SECONDS:-3000}
PROOFS=${PROOFS:-code_bus code_readers store_limit}
CASES=tests/cases/mutant_proof

cd "$(dirname "$0")/.."
root=$PWD
mkdir -p "$OUT"
out=$(realpath "$OUT")
rtl=$(realpath "$RTL_DIR")

mapfile -t sources < <(python3 - "$rtl" <<'EOF'
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
EOF
)
if [ ${#sources[@]} -eq 0 ]; then
  echo "PROVE FAIL design.json gave no sources"
  exit 1
fi
for tool in sby yosys yosys-abc z3; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "PROVE FAIL $tool is not installed"
    exit 1
  fi
done

problems=()

selected() {
  [[ " $PROOFS " == *" $1 "* ]]
}

# SBY prints DONE (PASS) only when every assertion was proven
run_sby() {
  local name=$1
  rm -rf "$out/$name"
  timeout "$PROOF_SECONDS" sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
  if grep -q "DONE (PASS, rc=0)" "$out/$name.log"; then
    echo "PROVE PASS $name $(grep -o 'Elapsed clock time.*' "$out/$name.log" | tail -1)"
  else
    echo "PROVE FAIL $name, see $out/$name.log"
    grep -E "summary: .*(returned|failed assertion|counterexample)" "$out/$name.log" | sed 's/^/  /'
    grep -q "summary:" "$out/$name.log" || echo "  no verdict within $PROOF_SECONDS s"
    problems+=("$name")
  fi
}

# --------------------------------------------------------------------------
# Survivor 26: code bus register behind the CSR block
# --------------------------------------------------------------------------

# The mutant copy of ppe_pipe gets its own module name, so that only the
# harness instance of the code bus register carries it.
mutant_dir=$out/code_pipe_mutant
rm -rf "$mutant_dir"
mkdir -p "$mutant_dir/rtl"
cp "$rtl/ppe_pipe.sv" "$mutant_dir/rtl/"
if ! patch -s -d "$mutant_dir" -p1 < "$CODE_PIPE_PATCH"; then
  echo "PROVE FAIL $CODE_PIPE_PATCH does not apply"
  exit 1
fi
sed 's/^module ppe_pipe /module ppe_pipe_mutant /' "$mutant_dir/rtl/ppe_pipe.sv" > "$mutant_dir/ppe_pipe_mutant.sv"

cat > "$out/code_bus.sby" <<EOF
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top code_bus_proof ppe_pkg.sv ppe_csr.sv ppe_pipe.sv ppe_pipe_mutant.sv code_bus_proof.sv
prep -top code_bus_proof

[files]
$rtl/ppe_pkg.sv
$rtl/ppe_csr.sv
$rtl/ppe_pipe.sv
$mutant_dir/ppe_pipe_mutant.sv
$root/$CASES/code_bus_proof.sv
EOF
selected code_bus && run_sby code_bus

# The tiles read the code bus payload only into registers enabled by their
# own strobe, and nothing else reads it.
cat > "$out/code_readers.ys" <<EOF
read_verilog -sv -lib $root/$CASES/sram_boxes.v
read_verilog -sv -lib $root/tb/ppe_loop_icg.sv
read_slang --top ppe_top --keep-hierarchy --ignore-assertions ${sources[*]}
hierarchy -top ppe_top
proc
opt_expr
opt_clean
opt_dff
opt_clean

select -set column_readers ppe_top/w:column_code_addr ppe_top/w:column_code_data %u %co1 ppe_top/c:* %i
select -set tile_inputs ppe_top/w:column_code_addr ppe_top/w:column_code_data %u %co1:+[code_addr,code_data] ppe_top/t:ppe_tile\$* %i
select -assert-count 8 @tile_inputs
select -assert-none @column_readers @tile_inputs %d

select -set port_readers ppe_tile\$*/i:code_addr ppe_tile\$*/i:code_data %u %co1 ppe_tile\$*/c:* %i
select -set strobed ppe_tile\$*/i:code_we %co1:+[EN] ppe_tile\$*/t:\$dffe %i ppe_tile\$*/r:EN_POLARITY=1 %i
select -assert-count 16 @port_readers
select -assert-none @port_readers @strobed %d
EOF
if ! selected code_readers; then
  :
elif yosys -q -l "$out/code_readers.log" -s "$out/code_readers.ys" > /dev/null 2>&1; then
  echo "PROVE PASS code_readers"
else
  echo "PROVE FAIL code_readers, see $out/code_readers.log"
  grep ERROR "$out/code_readers.log" | sed 's/^/  /'
  problems+=("code_readers")
fi

# --------------------------------------------------------------------------
# Survivor 111: store limit of tile 2 inside the top
# --------------------------------------------------------------------------

# Cut points replace logic by free inputs, so the proof covers every value
# that logic could give. Kept whole: tile 2 from fetch to its command and
# store counters, the arbiter's slice and acknowledgement path of tile 2 and
# both bank arbiters, the dispatcher's thread table, completion pick and
# dispatch registers, the column registers, and the clock and reset block.
cuts=()
for tile in 0 1 3 4 5 6 7; do
  cuts+=("w:u_state.g_tile[$tile].u_slice.out_valid" "w:u_state.g_tile[$tile].u_slice.out_data")
  cuts+=("w:u_dispatch.g_cmpl[$tile].u_cmpl_slice.out_valid" "w:u_dispatch.g_cmpl[$tile].u_cmpl_slice.out_data")
  cuts+=("w:g_tile[$tile].u_tile.cmpl_idle")
done
cuts+=("w:u_state.u_host_slice.out_valid" "w:u_state.u_host_slice.out_data")
for wire in hit entry_free slot_free new_index deferred pop_cell pop_slot pop_more read_context read_length live_count; do
  cuts+=("w:u_dispatch.u_order.$wire")
done
for port in next_seq room_one room_two; do
  cuts+=("w:u_dispatch.u_window.$port")
done
for port in hdr_valid hdr_context hdr_cell hdr_length hdr_header; do
  cuts+=("w:u_ingress.$port")
done
for port in code_we code_addr code_data code_wake host_valid host_write host_context host_word host_data; do
  cuts+=("w:u_csr.$port")
done
cuts+=("w:u_egress.cmd_ready" "w:probe_tile_free")
cuts+=("w:u_state.state_rsp_valid" "w:u_state.state_rsp_thread" "w:u_state.state_rsp_data")
for wire in rs1_value rs2_value window_word frame_length frame_context \
            u_execute.sum u_execute.result u_execute.taken u_execute.target; do
  cuts+=("w:g_tile[2].u_tile.$wire")
done

# Internal nets that the harness reads, each with its probe port
tile=g_tile[2].u_tile
probes=(
  "$tile.u_memory.store_full probe_store_full"
  "$tile.u_memory.memory_store probe_memory_store"
  "$tile.u_memory.memory_thread probe_memory_thread"
  "$tile.u_execute.memory_valid probe_memory_valid"
  "$tile.u_fetch.decode_valid probe_decode_valid"
  "$tile.u_fetch.decode_thread probe_decode_thread"
  "$tile.u_decode.execute_valid probe_execute_valid"
  "$tile.u_decode.execute_thread probe_execute_thread"
  "$tile.u_fetch.running probe_running"
  "$tile.u_fetch.in_flight probe_in_flight"
  "$tile.disp_valid_q probe_start"
  "$tile.disp_thread_q probe_start_thread"
  "$tile.u_command.thread_live probe_thread_live"
  "$tile.u_command.pending probe_completion_pending"
  "$tile.u_command.cmpl_valid probe_completion"
  "$tile.u_command.cmpl_thread probe_completion_thread"
  "$tile.u_command.store_count probe_store_count"
  "$tile.u_memory.state_req_valid probe_queue_head"
  "$tile.u_memory.state_req_write probe_queue_head_write"
  "$tile.u_memory.state_req_thread probe_queue_head_thread"
  "$tile.u_memory.spare_valid probe_queue_spare"
  "$tile.u_memory.spare_request probe_queue_spare_request"
  "$tile.ack_valid_q probe_ack_input"
  "$tile.ack_thread_q probe_ack_input_thread"
  "u_state.g_tile[2].u_slice.out_valid probe_slice_main"
  "u_state.g_tile[2].u_slice.out_data probe_slice_main_data"
  "u_state.g_tile[2].u_slice.skid_valid probe_slice_skid"
  "u_state.g_tile[2].u_slice.read_pointer probe_slice_read_pointer"
  "u_state.g_tile[2].u_slice.entry0_data probe_slice_entry0_data"
  "u_state.g_tile[2].u_slice.entry1_data probe_slice_entry1_data"
  "u_state.g_tile[2].u_slice.in_ready probe_slice_ready"
  "u_state.state_ack_valid probe_ack"
  "u_state.state_ack_thread probe_ack_thread"
  "u_dispatch.busy probe_busy"
  "u_dispatch.tile_free probe_tile_free"
  "u_dispatch.disp_valid probe_dispatch"
  "u_dispatch.disp_thread probe_dispatch_thread"
  "u_dispatch.read_valid probe_read_valid"
  "u_dispatch.read_tile_select probe_read_tiles"
  "u_dispatch.read_thread probe_read_thread"
  "u_dispatch.assemble_valid probe_assemble_valid"
  "u_dispatch.assemble_tile_select probe_assemble_tiles"
  "u_dispatch.assemble_thread probe_assemble_thread"
  "u_dispatch.g_cmpl[2].u_cmpl_slice.out_valid probe_taken_main"
  "u_dispatch.g_cmpl[2].u_cmpl_slice.out_data probe_taken_main_data"
  "u_dispatch.g_cmpl[2].u_cmpl_slice.skid_valid probe_taken_skid"
  "u_dispatch.g_cmpl[2].u_cmpl_slice.read_pointer probe_taken_read_pointer"
  "u_dispatch.g_cmpl[2].u_cmpl_slice.entry0_data probe_taken_entry0_data"
  "u_dispatch.g_cmpl[2].u_cmpl_slice.entry1_data probe_taken_entry1_data"
  "u_dispatch.tile_clock_enable probe_clock_enable"
  "u_disp_pipe.q probe_column"
  "u_clkrst.tile_enable probe_gate_enable"
  "u_clkrst.u_core_sync.stage1 probe_core_sync"
  "core_rst_n probe_core_rst_n"
)

cat > "$out/store_limit.ys" <<EOF
read_verilog -sv -lib $root/$CASES/sram_boxes.v
read_slang --top ppe_top --ignore-assertions ${sources[*]} $root/tb/ppe_loop_icg.sv

cd ppe_top
$(for probe in "${probes[@]}"; do echo "rename $probe"; done)
expose w:probe_*
cutpoint ${cuts[*]}
cd ..
cutpoint -blackbox

read_verilog -formal $root/$CASES/store_limit_proof.sv
proc
hierarchy -top store_limit_proof
flatten
dffunmap
opt_clean
write_rtlil $out/store_limit_gated.il
EOF

# With scan_en low, the gate passes an edge exactly when tile_enable[2] was
# high in the cycle that the edge ends. Every flop on the tile clock moves to
# clk with that enable, so the proof runs on one clock.
ungate() {
  python3 - "$out/store_limit_gated.il" "$out/store_limit.il" \
    '\dut.g_tile[2].u_tile.clk' '\gate_enable [2]' <<'EOF'
import re, sys
source, target, gated, enable = sys.argv[1:5]
clocks = set()
moved = 0
out = []
cell = None
for line in open(source).read().split('\n'):
    if line.strip().startswith('cell '):
        cell = [line]
        continue
    if cell is None:
        out.append(line)
        continue
    cell.append(line)
    if line.strip() != 'end':
        continue
    clock = [l.split(None, 2)[2] for l in cell if l.strip().startswith('connect \\CLK ')]
    if clock:
        clocks.add(clock[0])
    if clock and clock[0] == gated:
        if cell[0].split()[1] != '$dff':
            sys.exit('unexpected cell on the tile clock: ' + cell[0].strip())
        indent = re.match(r'\s*', cell[1]).group(0)
        cell = [l for l in cell if not l.strip().startswith('connect \\CLK ')]
        cell[0] = cell[0].replace('$dff', '$dffe', 1)
        cell.insert(1, indent + 'parameter \\EN_POLARITY 1')
        cell[-1:-1] = [indent + 'connect \\EN ' + enable, indent + 'connect \\CLK \\clk']
        moved += 1
    out.extend(cell)
    cell = None
if clocks != {'\\clk', gated} or moved == 0:
    sys.exit('unexpected clocks: ' + ' '.join(sorted(clocks)))
open(target, 'w').write('\n'.join(out))
print(f'{moved} flops moved from {gated} to clk')
EOF
}

if ! selected store_limit; then
  :
elif yosys -q -l "$out/store_limit_gated.log" -s "$out/store_limit.ys" > /dev/null 2>&1 &&
   ungate > "$out/store_limit_ungate.log" 2>&1; then
  cat > "$out/store_limit.sby" <<EOF
[options]
mode prove
depth 25

[engines]
smtbmc z3

[script]
read_rtlil $out/store_limit.il
hierarchy -top store_limit_proof
EOF
  run_sby store_limit
else
  echo "PROVE FAIL store_limit model, see $out/store_limit_gated.log and $out/store_limit_ungate.log"
  problems+=("store_limit")
fi

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if [ ${#problems[@]} -ne 0 ]; then
  echo "PROVE FAIL ${problems[*]}"
  exit 1
fi
echo "PROVE PASS"
