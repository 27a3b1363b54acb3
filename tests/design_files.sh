#!/bin/bash
# Prints the design's sources and the simulation models, one a line.
set -euo pipefail
cd "$(dirname "$0")/.."
python3 -c 'import json; print("\n".join(json.load(open("designs/nebo_mlse.json"))["files"]))'
echo build/release_1_4/rtl/models/fakeregfile_64x64.sv
echo tests/cases/icg_cell_model.sv
echo tests/cases/tie_cell_model.sv
