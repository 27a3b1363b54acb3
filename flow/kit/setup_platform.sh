#!/usr/bin/env bash
# Makes a run-time copy of the ASAP7 platform under build/kit/asap7. The copy
# links every file of the installed platform except the withdrawn 128x64
# register file, so a netlist that still instantiates it fails to link.
set -euo pipefail

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target_dir=${1:-build/kit/asap7}
withdrawn=fakeregfile_128x64

[ -f "$source_dir/config.mk" ] || { echo "setup_platform: no platform at $source_dir" >&2; exit 1; }

rm -rf "$target_dir"
mkdir -p "$target_dir"
target_dir=$(cd "$target_dir" && pwd)

# MIRROR WITH LINKS
link_tree() {
    local from=$1 to=$2 entry name
    mkdir -p "$to"
    for entry in "$from"/*; do
        name=$(basename "$entry")
        case "$name" in
            "$withdrawn".*) continue ;;
        esac
        if [ -d "$entry" ] && [ ! -L "$entry" ]; then
            link_tree "$entry" "$to/$name"
        else
            ln -s "$entry" "$to/$name"
        fi
    done
}
link_tree "$source_dir" "$target_dir"

# CHECK
left=$(find -L "$target_dir" -name "$withdrawn*" | wc -l)
if [ "$left" -ne 0 ]; then
    echo "setup_platform: $withdrawn still present in $target_dir" >&2
    exit 1
fi
for view in lef/fakeregfile_64x64.lef lib/NLDM/fakeregfile_64x64.lib config.mk; do
    [ -e "$target_dir/$view" ] || { echo "setup_platform: $view missing" >&2; exit 1; }
done
echo "platform copy at $target_dir without $withdrawn"
