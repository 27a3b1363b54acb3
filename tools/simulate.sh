#!/usr/bin/env bash
# Four-state simulation of a file list: tools/simulate.sh rtl|netlist FILELIST TOP [PLUSARGS...]
# Netlists run without their cells' timing checks.
set -euo pipefail
kind=$1
list=$2
top=$3
shift 3

options=(-f "$list" --top "$top" --timescale 1ns/1ps --threads 4)
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi
exec poppy sim "${options[@]}" "$@"
