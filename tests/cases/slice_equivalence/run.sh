#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Slice equivalence proofs and their broken control
# ==========================================================================

set -u

OUT=${OUT:-build/slice_equivalence}
PROOF_SECONDS=${PROOF_SECONDS:-600}
CASES=tests/cases/slice_equivalence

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
# Broken slice
# --------------------------------------------------------------------------
broken=$out/broken_slice
rm -rf "$broken"
mkdir -p "$broken/rtl"
cp "$root/rtl/ppe_slice.sv" "$broken/rtl/"
if ! patch -s -d "$broken" -p1 < "$CASES/read_pointer_swapped.patch"; then
  echo "EQUIVALENCE FAIL $CASES/read_pointer_swapped.patch does not apply"
  exit 1
fi

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------
# PDR finds the inductive invariant itself. The pointers and entries of an
# unreset state can disagree for any number of idle cycles, so plain
# k-induction never closes.
write_sby() {
  local name=$1
  local width=$2
  local slice=$3
  cat > "$out/$name.sby" <<EOF
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top slice_equivalence -G WIDTH=$width ppe_slice.sv ppe_slice_skid.sv slice_equivalence.sv
prep -top slice_equivalence

[files]
$slice
$root/$CASES/ppe_slice_skid.sv
$root/$CASES/slice_equivalence.sv
EOF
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

for width in 3 1; do
  name=width$width
  write_sby "$name" "$width" "$root/rtl/ppe_slice.sv"
  verdict=$(prove "$name")
  if [ "$verdict" = pass ]; then
    echo "EQUIVALENCE PASS $name $(grep -o 'Elapsed clock time.*' "$out/$name.log" | tail -1)"
  else
    echo "EQUIVALENCE FAIL $name gave $verdict, see $out/$name.log"
    grep -E "summary: .*(failed assertion|counterexample)" "$out/$name.log" | sed 's/^/  /'
    problems+=("$name")
  fi
done

# The broken slice must give a counterexample, not an error or a pass.
name=broken
write_sby "$name" 3 "$broken/rtl/ppe_slice.sv"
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
