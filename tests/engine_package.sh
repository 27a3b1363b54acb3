#!/bin/bash
# Writes WORK/mlse_pkg.sv with ENGINES = N and points WORK/files.f at it.
set -euo pipefail
engines=$1
work=$2
pattern='localparam int ENGINES *= *[0-9]+;'

grep -Eq "$pattern" rtl/mlse_pkg.sv || { echo "rtl/mlse_pkg.sv has no ENGINES constant"; exit 1; }
sed -E "s/$pattern/localparam int ENGINES = $engines;/" rtl/mlse_pkg.sv > "$work/mlse_pkg.sv"
grep -q "localparam int ENGINES = $engines;" "$work/mlse_pkg.sv" || { echo "ENGINES = $engines not written"; exit 1; }
grep -qx "rtl/mlse_pkg.sv" "$work/files.f" || { echo "$work/files.f does not list rtl/mlse_pkg.sv"; exit 1; }
sed -i "s|^rtl/mlse_pkg.sv$|$work/mlse_pkg.sv|" "$work/files.f"
