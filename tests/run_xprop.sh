#!/bin/bash
# Four-state run of the testbench: no control output may be unknown once reset has acted.
# SIMULATE names the four-state simulator command (see tools/tools.mk).
set -euo pipefail
cd "$(dirname "$0")/.."
: "${SIMULATE:?the simulator command is not set}"
work=build/tests/xprop
mkdir -p "$work"
if [ -n "${DUT_FILES:-}" ]; then
  cp "$DUT_FILES" "$work/files.f"
else
  tests/design_files.sh > "$work/files.f"
fi
printf 'tb/mlse_model_pkg.sv\ntb/nebo_mlse_tb.sv\n' >> "$work/files.f"

# A run passes only with the bench's pass line, the simulator's zero exit
# status and no unknown output, because a failing four-state run can still
# print a final BENCH line.
status=0
for run in snr reg_reset; do
  log="$work/$run.log"
  code=0
  timeout 600 $SIMULATE rtl "$work/files.f" nebo_mlse_tb +test=$run +period_ns=0.847 > "$log" 2>&1 || code=$?
  if grep -q "unknown" "$log"; then
    grep -m 5 "unknown" "$log"
    echo "xprop $run: FAIL, an output is unknown after reset"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    grep -m 5 -E "^(ERROR|BENCH)" "$log" || tail -n 5 "$log"
    echo "xprop $run: FAIL, the run did not pass"
    status=1
  elif [ "$code" -ne 0 ]; then
    tail -n 5 "$log"
    echo "xprop $run: FAIL, the simulator exited with status $code"
    status=1
  else
    echo "xprop $run: passed, no unknown output after reset"
  fi
done
exit $status
