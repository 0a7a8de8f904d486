#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Ingress write buffer bound proof and its broken control
# ==========================================================================

set -u

OUT=${OUT:-build/ingress_buffer_bound}
PROOF_SECONDS=${PROOF_SECONDS:-900}
CASES=tests/cases/ingress_buffer_bound

cd "$(dirname "$0")/../../.."
root=$PWD
mkdir -p "$OUT"
out=$(realpath "$OUT")

for tool in sby yosys yosys-abc z3 patch; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "BOUND FAIL $tool is not installed"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Broken ingress
# --------------------------------------------------------------------------
broken=$out/broken_ingress
rm -rf "$broken"
mkdir -p "$broken/rtl"
cp "$root/rtl/ppe_ingress.sv" "$broken/rtl/"
if ! patch -s -d "$broken" -p1 < "$CASES/gap_removed.patch"; then
  echo "BOUND FAIL $CASES/gap_removed.patch does not apply"
  exit 1
fi

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------
# The free list's own assertions rest on egress freeing only the cells that
# it holds, which the harness leaves free, so they are removed. The bound
# does not depend on them, because free cells only decide when a frame may
# start.
write_sby() {
  local name=$1
  local ingress=$2
  cat > "$out/$name.sby" <<EOF2
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top ingress_buffer_bound ppe_pkg.sv ppe_ingress_buffer.sv ppe_ingress_cells.sv ppe_ingress.sv ingress_buffer_bound.sv
prep -top ingress_buffer_bound
select -assert-count 3 t:\$check a:src=ppe_ingress_cells.sv* %i
chformal -remove t:\$check a:src=ppe_ingress_cells.sv* %i

[files]
$root/rtl/ppe_pkg.sv
$root/rtl/ppe_ingress_buffer.sv
$root/rtl/ppe_ingress_cells.sv
$ingress
$root/$CASES/ingress_buffer_bound.sv
EOF2
}

# SBY prints DONE (PASS) only when every assertion was proven, and
# DONE (FAIL) only with a counterexample.
prove() {
  local name=$1
  rm -rf "$out/$name"
  timeout "$PROOF_SECONDS" sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
  if grep -q "DONE (PASS, rc=0)" "$out/$name.log"; then
    echo pass
  elif grep -q "DONE (FAIL, rc=2)" "$out/$name.log"; then
    echo fail
  else
    echo error
  fi
}

problems=()

name=design
write_sby "$name" "$root/rtl/ppe_ingress.sv"
verdict=$(prove "$name")
if [ "$verdict" = pass ]; then
  echo "BOUND PASS $name $(grep -o 'Elapsed clock time.*' "$out/$name.log" | tail -1)"
else
  echo "BOUND FAIL $name gave $verdict, see $out/$name.log"
  grep -E "summary: .*(failed assertion|counterexample)" "$out/$name.log" | sed 's/^/  /'
  problems+=("$name")
fi

# The broken ingress must give a counterexample, not an error or a pass.
name=broken
write_sby "$name" "$broken/rtl/ppe_ingress.sv"
verdict=$(prove "$name")
if [ "$verdict" = fail ]; then
  echo "BOUND PASS $name is refuted"
  grep -E "summary: .*(failed assertion|counterexample)" "$out/$name.log" | sed 's/^/  /'
else
  echo "BOUND FAIL $name gave $verdict, see $out/$name.log"
  problems+=("$name")
fi

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if [ ${#problems[@]} -ne 0 ]; then
  echo "BOUND FAIL ${problems[*]}"
  exit 1
fi
echo "BOUND PASS"
