#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL:
#   tools/equivalence.sh OUT TOP NETLIST STAGES "RTL" "LIBS" "CLOCKS" "BOXES" THREADS
# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs go one folder below the real output folder.
set -euo pipefail

out=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
rtl=$5
libs=$6
clocks=$7
boxes=$8
threads=${9:-4}

rm -rf "$out"
mkdir -p "$out/in"

box_flags=()
for box in $boxes; do box_flags+=(--blackbox "$box"); done
lib_flags=()
for lib in $libs; do lib_flags+=(--lib "$lib"); done

# REFERENCE
# Scan outputs exist only in the layout, so both sides lose them.
gatesyn ref --top "$top" "${box_flags[@]}" "${lib_flags[@]}" --remove-port scan_out \
    --threads "$threads" -o "$out/in/ref.v" $rtl > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }
# A hardened block's scan_in is tied low in the RTL and carries the chain in
# the layout. The block ignores it while scan_en is low, which its own check
# proves, so the copy ties it low again.
python3 - "$netlist" "$out/in/net.v" "$top" "$boxes" <<'PY'
import re, sys
source, target, top, boxes = sys.argv[1:5]
text = open(source).read()
if boxes.split():
    # Only the blocks have a pin named scan_in; the scan flops have SI.
    text = re.sub(r"\.scan_in\(\{([^}]*)\}\)", lambda match: f".scan_in({match.group(1).count(',') + 1}'b0)", text)
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit(f"equivalence: no module {top} in {source}")
ports = [port.strip() for port in head.group(1).split(",") if port.strip() and port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^\s*output\s+(\[[^\]]+\]\s*)?scan_out\s*;", r" wire \1scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
PY
cp -rL "$stages" "$out/in/stages"

# JOB
quote_list() { local first=1; printf '['; for word in "$@"; do [ $first -eq 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; printf ']'; }
control_rule=on
[ "$(echo $clocks | wc -w)" -gt 1 ] && control_rule=off
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list $libs)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quote_list $clocks)"
    echo "constants: {scan_en: 0}"
    echo "control_rule: $control_rule"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
eqcheck --config job.yaml
