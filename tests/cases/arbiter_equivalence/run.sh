#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Bank arbiter equivalence proof and its broken control
# ==========================================================================

set -u

OUT=${OUT:-build/arbiter_equivalence}
PROOF_SECONDS=${PROOF_SECONDS:-600}
CASES=tests/cases/arbiter_equivalence

cd "$(dirname "$0")/../../.."
root=$PWD
mkdir -p "$OUT"
out=$(realpath "$OUT")

for tool in sby yosys yosys-abc z3 patch; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "EQUIVALENCE FAIL $tool is not installed"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Broken arbiter
# --------------------------------------------------------------------------
broken=$out/broken_arbiter
rm -rf "$broken"
mkdir -p "$broken/rtl"
cp "$root/rtl/ppe_state_arbiter.sv" "$broken/rtl/"
if ! patch -s -d "$broken" -p1 < "$CASES/hold_inverted.patch"; then
  echo "EQUIVALENCE FAIL $CASES/hold_inverted.patch does not apply"
  exit 1
fi

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------
write_sby() {
  local name=$1
  local ports=$2
  local arbiter=$3
  cat > "$out/$name.sby" <<EOF2
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top arbiter_equivalence -G PORTS=$ports ppe_state_arbiter.sv ppe_state_arbiter_before.sv arbiter_equivalence.sv
prep -top arbiter_equivalence

[files]
$arbiter
$root/$CASES/ppe_state_arbiter_before.sv
$root/$CASES/arbiter_equivalence.sv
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

# Nine ports are the state banks' eight tiles and the host.
for ports in 9 3; do
  name=ports$ports
  write_sby "$name" "$ports" "$root/rtl/ppe_state_arbiter.sv"
  verdict=$(prove "$name")
  if [ "$verdict" = pass ]; then
    echo "EQUIVALENCE PASS $name $(grep -o 'Elapsed clock time.*' "$out/$name.log" | tail -1)"
  else
    echo "EQUIVALENCE FAIL $name gave $verdict, see $out/$name.log"
    grep -E "summary: .*(failed assertion|counterexample)" "$out/$name.log" | sed 's/^/  /'
    problems+=("$name")
  fi
done

# The broken arbiter must give a counterexample, not an error or a pass.
name=broken
write_sby "$name" 9 "$broken/rtl/ppe_state_arbiter.sv"
verdict=$(prove "$name")
if [ "$verdict" = fail ]; then
  echo "EQUIVALENCE PASS $name is refuted"
  grep -E "summary: .*(failed assertion|counterexample)" "$out/$name.log" | sed 's/^/  /'
else
  echo "EQUIVALENCE FAIL $name gave $verdict, see $out/$name.log"
  problems+=("$name")
fi

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if [ ${#problems[@]} -ne 0 ]; then
  echo "EQUIVALENCE FAIL ${problems[*]}"
  exit 1
fi
echo "EQUIVALENCE PASS"
