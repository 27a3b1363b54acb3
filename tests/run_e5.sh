#!/bin/bash
# Builds the testbench with ENGINES = 5 and runs it against the model.
set -euo pipefail
cd "$(dirname "$0")/.."
engines=${ENGINES:-5}
dut_files=${DUT_FILES:-}
work=build/tests/e$engines
mkdir -p "$work"

if [ -n "$dut_files" ]; then
  cp "$dut_files" "$work/files.f"
else
  tests/design_files.sh > "$work/files.f"
fi

# The engine count is a package constant: build with a copy of the package.
tests/engine_package.sh "$engines" "$work"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module nebo_mlse_tb \
  -Mdir "$work/obj" -f "$work/files.f" tb/mlse_model_pkg.sv tb/nebo_mlse_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "e$engines: build failed"; exit 1; }

status=0
for run in workload gaps core_reset; do
  log="$work/$run.log"
  timeout 120 "$work/obj/Vnebo_mlse_tb" +test=$run +period_ns=0.847 > "$log" 2>&1 || true
  if [ "$(grep "^BENCH" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "e$engines $run: pass ($(grep 'FIGURE latency_cycles' "$log"))"
  else
    grep -m 5 ERROR "$log" || tail -n 5 "$log"
    echo "e$engines $run: FAIL"
    status=1
  fi
done
exit $status
