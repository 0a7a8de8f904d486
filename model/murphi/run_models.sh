#!/bin/sh
# ==========================================================================
# run_models.sh
# Build and check the Murphi protocol models
# ==========================================================================

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD:-$model_dir/../../build/model}
time_limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "MODEL FAIL: $tool not found (apt package rumur, a C compiler, coreutils)"
    exit 1
  fi
done

mkdir -p "$work_dir" || exit 1
status=0

for name in ordering dispatch_pipe; do
  echo "==== $name"

  if ! rumur --threads 2 --output "$work_dir/$name.c" "$model_dir/$name.m"; then
    echo "MODEL FAIL: $name does not compile in rumur"
    status=1
    continue
  fi

  if ! cc -std=gnu11 -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread; then
    echo "MODEL FAIL: $name verifier does not build"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$time_limit" "$work_dir/$name" >"$work_dir/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  tail -n 12 "$work_dir/$name.log"

  # The verifier exits 0 only when the whole space was explored without error.
  if [ "$result" -eq 124 ]; then
    echo "MODEL FAIL: $name ran past $time_limit s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$work_dir/$name.log"; then
    echo "MODEL FAIL: $name (exit $result, trace in $work_dir/$name.log)"
    status=1
  else
    echo "MODEL PASS: $name in $seconds s"
  fi
done

exit $status
