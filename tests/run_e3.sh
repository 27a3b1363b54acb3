#!/bin/bash
# Elaboration at ENGINES = 3 must stop with the RTL's own message.
set -euo pipefail
cd "$(dirname "$0")/.."
engines=${ENGINES:-3}
work=build/tests/e3
mkdir -p "$work"
tests/design_files.sh > "$work/files.f"
tests/engine_package.sh "$engines" "$work"

set +e
verilator --lint-only -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module nebo_mlse \
  -f "$work/files.f" > "$work/elab.log" 2>&1
result=$?
set -e

if [ $result -ne 0 ] && grep -q "ENGINES = $engines, but the window schedule needs at least 4 engines" "$work/elab.log"; then
  echo "ENGINES = $engines stops elaboration: $(grep -m 1 -o 'mlse_tile: ENGINES.*' "$work/elab.log")"
  exit 0
fi
grep -m 5 -E "Error|Warning-USER" "$work/elab.log" || true
echo "ENGINES = $engines: elaboration did not stop with the expected message (exit $result)"
exit 1
