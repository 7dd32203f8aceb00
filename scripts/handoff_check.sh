#!/bin/bash
# ==========================================================================
# handoff_check.sh  Standalone timing of one hand-off level and mode
# ==========================================================================
# handoff_check.sh HANDOFF_LEVEL MODE CHECK_DIR RESOLVED_DIR FLOW_FINAL [BLOCK_HANDOFF]
# HANDOFF_LIBS_SS, _TT and _FF name the kit's Liberty files, HANDOFF_LEFS
# its LEF files, HANDOFF_LAYOUT the layout tool's command up to the script
# and HANDOFF_LAYOUT_OPTIONS the flow's file of layout tool options.
# CHECK_SDC_DIR may name another folder of SDC files in place of
# the hand-off's sdc folder.
set -uo pipefail
name=$1
level=$(realpath -m "$1")
mode=$2
check=$3
resolved=$(realpath -m "$4")
flow=$(realpath -m "$5")
block=${6:+$(realpath -m "$6")}
sdc_dir=$(realpath -m "${CHECK_SDC_DIR:-$level/sdc}")
script=$(realpath "$(dirname "$0")/handoff_check.tcl")
corners="ss tt ff"
failed=0

fail() { echo "handoff_check: FAIL $*"; failed=1; }

# within VALUE REFERENCE: true where the two differ by 1 ps or less
within() { awk -v a="$1" -v b="$2" 'BEGIN {exit !((a - b) <= 1 && (b - a) <= 1)}'; }

# figure FILE KEY
figure() { awk -v key="$2" '$1 == key {print $2}' "$1"; }

# compare CORNER SIDE VALUE TOOL REFERENCE_FILE REFERENCE_NAME
compare() {
    local expected
    expected=$(figure "$5" ${2}_slack_ps)
    if [ -z "$expected" ]; then
        fail "$mode $1 $2: no figure in $5"
    elif within "$3" "$expected"; then
        echo "handoff_check: $mode $1 $2 slack $3 ps ($4), $6 $expected ps, within 1 ps"
    else
        fail "$mode $1 $2 slack $3 ps ($4), $6 $expected ps, over 1 ps"
    fi
}

# --------------------------------------------------------------------------
# Check folder
# --------------------------------------------------------------------------
for file in "$level"/*.v "$level"/*.spef; do
    test -f "$file" || { echo "handoff_check: FAIL no $file"; exit 1; }
done
for corner in $corners; do
    for file in "$sdc_dir/${mode}_$corner.sdc" "$resolved/${mode}_$corner.figures"; do
        test -f "$file" || { echo "handoff_check: FAIL no $file"; exit 1; }
    done
done
rm -rf "$check"
mkdir -p "$check"
cp "$level"/*.v "$level"/*.spef "$script" "$check"/
for corner in $corners; do
    cp "$sdc_dir/${mode}_$corner.sdc" "$check"/
done
if [ -n "$block" ]; then
    cp "$block"/*.lef "$block"/liberty/*.lib "$check"/ || { echo "handoff_check: FAIL no block views in $block"; exit 1; }
fi
printf '%s\n' $HANDOFF_LIBS_SS > "$check/liberty_ss.txt"
printf '%s\n' $HANDOFF_LIBS_TT > "$check/liberty_tt.txt"
printf '%s\n' $HANDOFF_LIBS_FF > "$check/liberty_ff.txt"
printf '%s\n' $HANDOFF_LEFS > "$check/lef.txt"
cd "$check"

# --------------------------------------------------------------------------
# sta, one corner a session
# --------------------------------------------------------------------------
# The kit's cell Liberty defines timing groups on output pins (1212), and
# the netlist's fill and tap cells have no timing view (198). Every other
# warning fails the check. Functional slacks must be within 1 ps of the
# flow's final report at SS and FF, which has no TT run.
for corner in $corners; do
    CHECK_CORNER=$corner CHECK_MODE=$mode sta -no_splash -threads 1 -exit handoff_check.tcl > sta_$corner.log 2>&1 \
        || fail "$mode $corner: sta stopped ($(grep -m1 -E '^Error' sta_$corner.log))"
    grep -E '^(Warning|Error)' sta_$corner.log \
        | grep -v -E '^Warning 1212: /.*/asap7sc7p5t_[A-Z]+_S?LVT_[A-Z]+_nldm_[0-9]+\.lib(\.gz)? line [0-9]+, timing group from output port\.$' \
        | grep -v -E '^Warning 198: .*, module (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_S?L not found\. Creating black box' \
        > sta_$corner.warnings
    if [ -s sta_$corner.warnings ]; then
        fail "$mode $corner: sta gave $(wc -l < sta_$corner.warnings) warnings, first: $(head -1 sta_$corner.warnings)"
    fi
    result=$(grep "^handoff_check: $mode $corner setup_slack_ps" sta_$corner.log)
    test -n "$result" || { fail "$mode $corner: no sta slack figures"; continue; }
    read -r setup hold <<< "$(echo "$result" | awk '{print $5, $7}')"
    gates=$(sed -n 's/^handoff_check: clock gate arcs disabled by case analysis //p' sta_$corner.log)

    report=$flow/final$([ $corner = ff ] && echo _ff).figures
    if [ "$mode" != func ]; then
        echo "handoff_check: $mode $corner sta setup $setup ps, hold $hold ps, read only (${gates:-0} clock gate arcs disabled)"
    elif [ "${gates:-0}" -gt 0 ]; then
        fail "$mode $corner: sta disabled $gates clock gate arcs in functional mode"
    elif [ $corner = tt ]; then
        echo "handoff_check: $mode $corner sta setup $setup ps, hold $hold ps, read only (no final report at TT)"
    elif [ ! -f "$report" ]; then
        fail "$mode $corner: no final report $report"
    else
        compare $corner setup $setup sta "$report" "final report"
        compare $corner hold $hold sta "$report" "final report"
    fi
done

# --------------------------------------------------------------------------
# Layout tool, shift mode, one corner a session
# --------------------------------------------------------------------------
# sta can't time the registers behind the clock gates in shift mode, so the
# same files are timed again by the layout tool, in this folder and with
# the kit's LEF besides. Its slacks must be within 1 ps of the figures
# that the resolving session wrote with the project's SDC. Fill and tap
# cells have no timing view there either (ORD-2011).
if [ "$mode" = shift ]; then
    if [ -z "${HANDOFF_LAYOUT:-}" ]; then
        fail "$mode: no layout tool command (HANDOFF_LAYOUT)"
    else
        for corner in $corners; do
            CHECK_CORNER=$corner CHECK_MODE=$mode $HANDOFF_LAYOUT handoff_check.tcl > layout_$corner.log 2>&1 \
                || fail "$mode $corner: the layout tool stopped ($(grep -m1 -E 'ERROR' layout_$corner.log))"
            grep -E '^\[(WARNING|ERROR)' layout_$corner.log \
                | grep -v -E '^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_S?L has no liberty cell\.$' \
                > layout_$corner.warnings
            if [ -s layout_$corner.warnings ]; then
                fail "$mode $corner: the layout tool gave $(wc -l < layout_$corner.warnings) warnings, first: $(head -1 layout_$corner.warnings)"
            fi
            result=$(grep "^handoff_check: $mode $corner setup_slack_ps" layout_$corner.log)
            test -n "$result" || { fail "$mode $corner: no layout tool slack figures"; continue; }
            read -r setup hold <<< "$(echo "$result" | awk '{print $5, $7}')"
            compare $corner setup $setup "layout tool" "$resolved/${mode}_$corner.figures" "flow"
            compare $corner hold $hold "layout tool" "$resolved/${mode}_$corner.figures" "flow"
        done
    fi
fi

if [ $failed -ne 0 ]; then
    echo "handoff_check: FAIL $name $mode"
    exit 1
fi
echo "handoff_check: $name $mode passes"
