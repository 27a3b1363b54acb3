#!/bin/bash
# Runs the testbench on the design and on copies with a mutant patched in, and
# compares every LLR word that leaves the block.
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/tests/survivors
runs="workload gaps core_reset reset_handshake reg_reset registers enable filter snr random warmup"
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
    "$OLDPWD/tests/cases/icg_cell_model.sv" "$OLDPWD/tests/cases/tie_cell_model.sv" "$OLDPWD/tests/cases/llr_monitor.sv" \
    "$OLDPWD/tb/mlse_model_pkg.sv" "$OLDPWD/tb/nebo_mlse_tb.sv" > build.log 2>&1) \
    || { tail -20 "$dir/build.log"; echo "$name: build failed"; return 1; }
}

names="design"
build design "" &
for patch in ${PATCHES:-tests/cases/survivor_*.patch tests/cases/caught_*.patch}; do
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
for name in $names; do
  for run in $runs; do
    log="$work/$name/$run.log"
    timeout 300 "$work/$name/obj/Vnebo_mlse_tb" +test=$run +period_ns=0.847 > "$log" 2>&1 || true
    grep "^LLR" "$log" > "$work/$name/$run.llr" || true
  done
done

# COMPARISON
# A caught mutant must differ somewhere, or the comparison sees nothing.
status=0
for name in $names; do
  [ "$name" = design ] && continue
  total=0
  for run in $runs; do
    reference="$work/design/$run.llr"
    [ -s "$reference" ] || { echo "design $run: no LLR word printed"; exit 1; }
    differing=$(diff "$reference" "$work/$name/$run.llr" | grep -c '^<' || true)
    verdict=$(grep "^BENCH" "$work/$name/$run.log" | tail -n 1 || true)
    echo "$name $run: $differing of $(wc -l < "$reference") LLR words differ, ${verdict:-no verdict}"
    total=$((total + differing))
  done
  case $name in
    caught_*) [ "$total" -gt 0 ] || { echo "$name: no word differs, so the comparison is blind"; status=1; } ;;
  esac
  echo "$name: $total differing LLR words in all runs"
done
exit $status
