#!/bin/bash
# Writes WORK/mlse_pkg.sv with ENGINES = N and points WORK/files.f at it.
set -euo pipefail
engines=$1
work=$2
pattern='localparam int ENGINES *= *[0-9]+;'

package=$(grep -m 1 -E '(^|/)mlse_pkg\.sv$' "$work/files.f") || { echo "$work/files.f lists no mlse_pkg.sv"; exit 1; }
grep -Eq "$pattern" "$package" || { echo "$package has no ENGINES constant"; exit 1; }
sed -E "s/$pattern/localparam int ENGINES = $engines;/" "$package" > "$work/mlse_pkg.sv"
grep -q "localparam int ENGINES = $engines;" "$work/mlse_pkg.sv" || { echo "ENGINES = $engines not written"; exit 1; }
sed -i "s|^$package\$|$work/mlse_pkg.sv|" "$work/files.f"
grep -qx "$work/mlse_pkg.sv" "$work/files.f" || { echo "$work/files.f does not point at the copy"; exit 1; }
