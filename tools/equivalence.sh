#!/bin/bash
# ==========================================================================
# equivalence.sh  Placed netlist against the RTL
# ==========================================================================
# Arguments: folder, top, RTL files, netlist, macro Liberty, cell Liberty,
# clocks, constants (name=value), ports that only the netlist drives.
set -euo pipefail

folder=$1
top=$2
rtl_files=$3
netlist=$4
macro_libs=$5
cell_libs=$6
clocks=$7
constants=$8
removed_ports=${9:-scan_out}
hints=${10:-}

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
root=$(pwd)
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
lib_options=()
for lib in $cell_libs $macro_libs; do lib_options+=(--lib "$lib"); done
remove_options=()
for port in $removed_ports; do remove_options+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $rtl_files \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Netlist copy without the scan outputs, which the RTL ties low
python3 "$root/tools/drop_ports.py" "$netlist" "$work/in/netlist.v" $removed_ports

if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$(realpath "$hints")" "$work/in/hints"
else
    mkdir -p "$work/in/hints"
fi

# An x of the reference may take any value only where the findings show one.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

quote_list() { local out=""; for item in $1; do out="$out${out:+, }'$item'"; done; echo "$out"; }
map_list() { local out=""; for item in $1; do out="$out${out:+, }${item%%=*}: ${item#*=}"; done; echo "$out"; }
liberty=$(quote_list "$cell_libs $macro_libs")
extra=""
if [ "$(echo $clocks | wc -w)" -gt 1 ] || [ "${EQUIVALENCE_GLITCH_RULE:-on}" = off ]; then extra="control_rule: off"; fi

sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$liberty|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quote_list "$clocks")|" \
    -e "s|@CONSTANTS@|$(map_list "$constants")|" \
    -e "s|@EXTRA@|$extra|" \
    -e "s|@THREADS@|${THREADS:-8}|" \
    "$root/tools/eqcheck_job.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: exit $status, not proved (see $folder/run.log)"
    exit 1
fi
echo "equivalence: proved"
