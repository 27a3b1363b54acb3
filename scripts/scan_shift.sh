#!/bin/bash
# Usage: scripts/scan_shift.sh tile|top
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
  tile) top=mlse_tile; chains=16; clocks="--clock clk"; blocks=(); spares="--spare-count mlse_tile=24" ;;
  top) top=nebo_mlse; chains=17; clocks="--clock clk --clock reg_clk --chain-clock 16=reg_clk"; blocks=(--block mlse_tile=16)
    # TOP_USED_SPARES lists the spare flops that a metal-only change put on the chains.
    used=0
    if [ -n "${TOP_USED_SPARES:-}" ]; then
      [ -f "$TOP_USED_SPARES" ] || { echo "scan top: FAIL, no list $TOP_USED_SPARES"; exit 1; }
      used=$(grep -c . "$TOP_USED_SPARES")
    fi
    spares="--spare-count mlse_tile=24 --spare-count nebo_mlse=$((24 - used))${TOP_USED_SPARES:+ --used-spares nebo_mlse=$TOP_USED_SPARES}" ;;
  *) echo "usage: $0 tile|top" >&2; exit 2 ;;
esac

# TOOLS
: "${PNR_RUN:?the layout tool command is not set}"
: "${SIMULATE:?the simulator command is not set}"
PYTHON=${PYTHON:-python3}
for command in "${PNR_RUN%% *}" "${SIMULATE%% *}" "$PYTHON" timeout; do
  command -v "$command" > /dev/null || { echo "scan $level: FAIL, $command is not installed"; exit 1; }
done
KIT_DIR=${KIT_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
models=("$KIT_DIR"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
[ -f "${models[0]}" ] || { echo "scan $level: FAIL, no cell models in $KIT_DIR/verilog/stdcell"; exit 1; }

work=build/scan/$level
rm -rf "$work/bench"
mkdir -p "$work"

# NETLISTS
# TILE_NETLIST and TOP_NETLIST take a netlist as it is, in place of one
# written from TILE_DB and TOP_DB.
netlist_of() {
  local name=$1 given=$2 database=$3
  if [ -n "$given" ]; then
    [ -f "$given" ] || { echo "scan $level: FAIL, no netlist $given" >&2; return 1; }
    echo "$given"
    return
  fi
  [ -n "$database" ] && [ -f "$database" ] || { echo "scan $level: FAIL, no layout database '$database' for $name" >&2; return 1; }
  DB_FILE=$database NETLIST_FILE=$work/$name.v $PNR_RUN flow/common/write_netlist.tcl > "$work/$name.v.log" 2>&1 \
    || { tail -n 20 "$work/$name.v.log" >&2; echo "scan $level: FAIL, no netlist written from $database" >&2; return 1; }
  echo "$work/$name.v"
}

tile_netlist=$(netlist_of mlse_tile "${TILE_NETLIST:-}" "${TILE_DB:-}")
netlists=(--netlist "$tile_netlist")
if [ "$level" = top ]; then
  top_netlist=$(netlist_of nebo_mlse "${TOP_NETLIST:-}" "${TOP_DB:-}")
  netlists+=(--netlist "$top_netlist")
fi

# CHAINS AND BENCH
"$PYTHON" scripts/scan_bench.py --top $top "${netlists[@]}" "${blocks[@]}" --chains $chains $clocks $spares \
  --models "${models[@]}" --extra rtl/models/fakeregfile_64x64.sv --seed "${SCAN_SEED:-1}" --out "$work/bench" \
  | tee "$work/chains.log" \
  || { echo "scan $level: FAIL, the chains could not be traced"; exit 1; }

# SHIFT
log=$work/shift.log
status=0
timeout 600 $SIMULATE netlist "$work/bench/files.f" scan_shift_tb > "$log" 2>&1 || status=$?
grep "^chain" "$log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
  grep -v "^chain" "$log" | tail -n 5
  echo "scan $level: FAIL (simulator exit $status)"
  exit 1
fi
grep "^SCAN SHIFT PASS" "$log"
