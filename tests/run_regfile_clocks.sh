#!/bin/bash
# Runs the bench with the register-file clock check bound to the register
# file's model, on the design and on copies whose x4 clock gates (the
# register files' own) are held open, which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/tests/regfile_clocks
runs="workload registers random"
rm -rf "$work"
mkdir -p "$work"

# BUILDS
build() {
  local name=$1 patch=$2 dir="$work/$1"
  mkdir -p "$dir/build/release_1_4"
  cp -r build/release_1_4/rtl "$dir/build/release_1_4/rtl"
  if [ -n "$patch" ]; then
    patch -s -p0 -d "$dir/build/release_1_4" < "$patch" || { echo "$name: patch failed"; return 1; }
  fi
  files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/nebo_mlse.json"))["files"]))')
  (cd "$dir" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module nebo_mlse_tb -Mdir obj $files \
    build/release_1_4/rtl/models/fakeregfile_64x64.sv \
    "$OLDPWD/tests/cases/icg_cell_model.sv" "$OLDPWD/tests/cases/tie_cell_model.sv" \
    "$OLDPWD/tb/mlse_model_pkg.sv" "$OLDPWD/tb/mlse_regfile_clock_check.sv" "$OLDPWD/tb/nebo_mlse_tb.sv" > build.log 2>&1) \
    || { tail -20 "$dir/build.log"; echo "$name: build failed"; return 1; }
}

names="design"
build design "" &
for patch in tests/cases/regfile_*.patch; do
  name=$(basename "$patch" .patch)
  names="$names $name"
  build "$name" "$patch" &
done
for job in $(jobs -p); do
  wait "$job"
done
for name in $names; do
  [ -x "$work/$name/obj/Vnebo_mlse_tb" ] || { echo "$name: no build"; exit 1; }
done

# RUNS
# The design must pass every run with the check on. A copy with a gate held
# open must fail at least one run, on the check's own message.
status=0
for name in $names; do
  failed=0
  for run in $runs; do
    log="$work/$name/$run.log"
    timeout 300 "$work/$name/obj/Vnebo_mlse_tb" +test=$run +period_ns=0.847 > "$log" 2>&1 || true
    verdict=$(grep "^BENCH" "$log" | tail -n 1 || true)
    clocks=$(grep -c "clk rose at" "$log" || true)
    echo "$name $run: ${verdict:-no verdict}, $clocks clock reports"
    if [ "$clocks" -gt 0 ] || ! grep -q "^BENCH PASS" "$log"; then
      failed=$((failed + 1))
    fi
  done
  if [ "$name" = design ] && [ "$failed" -ne 0 ]; then
    echo "design: $failed runs failed with the register-file clock check"
    status=1
  elif [ "$name" != design ] && ! grep -q "clk rose at" "$work/$name"/*.log; then
    echo "$name: the register-file clock check did not report the open gate"
    status=1
  fi
done
[ "$status" -eq 0 ] && echo "REGFILE CLOCKS PASS: the design passes and every open gate is reported"
exit $status
