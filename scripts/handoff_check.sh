#!/bin/bash
# ==========================================================================
# handoff_check.sh  Standalone timing of one hand-off level and mode
# ==========================================================================
# handoff_check.sh HANDOFF_LEVEL MODE CHECK_DIR REFERENCE_FIGURES FLOW_FINAL [BLOCK_LIBERTY]
# HANDOFF_LIBS_SS and HANDOFF_LIBS_FF name the kit's Liberty files, and
# CHECK_SDC may name another SDC in place of the hand-off's.
set -uo pipefail
name=$1
level=$(realpath -m "$1")
mode=$2
check=$3
reference=$(realpath -m "$4")
flow=$(realpath -m "$5")
blocks=${6:+$(realpath -m "$6")}
sdc=$(realpath -m "${CHECK_SDC:-$level/sdc/$mode.sdc}")
script=$(realpath "$(dirname "$0")/handoff_check.tcl")
failed=0

fail() { echo "handoff_check: FAIL $*"; failed=1; }

# --------------------------------------------------------------------------
# Check folder
# --------------------------------------------------------------------------
for file in "$sdc" "$reference" "$level"/*.v "$level"/*.spef; do
    test -f "$file" || { echo "handoff_check: FAIL no $file"; exit 1; }
done
rm -rf "$check"
mkdir -p "$check"
cp "$level"/*.v "$level"/*.spef "$script" "$check"/
cp "$sdc" "$check/$mode.sdc"
if [ -n "$blocks" ]; then
    cp "$blocks"/*_ss.lib "$blocks"/*_ff.lib "$check"/ || { echo "handoff_check: FAIL no block views in $blocks"; exit 1; }
fi
printf '%s\n' $HANDOFF_LIBS_SS > "$check/liberty_ss.txt"
printf '%s\n' $HANDOFF_LIBS_FF > "$check/liberty_ff.txt"

# --------------------------------------------------------------------------
# Timing, one corner a session
# --------------------------------------------------------------------------
# The kit's cell Liberty defines timing groups on output pins (1212), and
# the netlist's fill and tap cells have no timing view (198). Every other
# warning fails the check.
cd "$check"
for corner in ss ff; do
    CHECK_CORNER=$corner CHECK_MODE=$mode sta -no_splash -threads 1 -exit handoff_check.tcl > $corner.log 2>&1 \
        || fail "$corner: sta stopped ($(grep -m1 -E '^Error' $corner.log))"
    grep -E '^(Warning|Error)' $corner.log \
        | grep -v -E '^Warning 1212: /.*/asap7sc7p5t_[A-Z]+_S?LVT_[A-Z]+_nldm_[0-9]+\.lib(\.gz)? line [0-9]+, timing group from output port\.$' \
        | grep -v -E '^Warning 198: .*, module (FILLER|FILLERxp5|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_S?L not found\. Creating black box' \
        > $corner.warnings
    if [ -s $corner.warnings ]; then
        fail "$corner: $(wc -l < $corner.warnings) warnings, first: $(head -1 $corner.warnings)"
    fi
    gates=$(sed -n 's/^handoff_check: clock gate arcs disabled by case analysis //p' $corner.log)
    result=$(grep '^handoff_check: [a-z]* [a-z]* setup_slack_ps' $corner.log)
    test -n "$result" || { fail "$corner: no slack figures"; continue; }
    echo "$result"

    # Against the layout tool's figures for the project's SDC, and the
    # flow's final report where there is one
    read -r setup hold <<< "$(echo "$result" | awk '{print $5, $7}')"
    upper=$(echo $corner | tr a-z A-Z)
    for side in setup hold; do
        value=$([ $side = setup ] && echo $setup || echo $hold)
        expected=$(awk -v key=${side}_slack_${upper}_ps '$1 == key {print $2}' "$reference")
        test -n "$expected" || { fail "$corner: no $side figure in $reference"; continue; }
        if [ "${gates:-0}" -gt 0 ]; then
            echo "handoff_check: $mode $corner $side slack $value ps, the layout tool has $expected ps, not compared ($gates clock gate arcs disabled in sta)"
        else
            if awk -v a=$value -v b=$expected 'BEGIN {exit !((a - b) <= 1 && (b - a) <= 1)}'; then
                echo "handoff_check: $mode $corner $side slack $value ps, the layout tool has $expected ps"
            else
                fail "$corner: $side slack $value ps, the layout tool has $expected ps"
            fi
        fi
        figures=$flow/final$([ $corner = ff ] && echo _ff).figures
        if [ "$mode" = func ] && [ ! -f "$figures" ]; then
            echo "handoff_check: no final report $figures"
        elif [ "$mode" = func ]; then
            report=$(awk -v key=${side}_slack_ps '$1 == key {print $2}' "$figures")
            awk -v a=$value -v b=$report -v mode=$mode -v corner=$corner -v side=$side 'BEGIN {
                d = a - b
                printf "handoff_check: %s %s %s slack %.3f ps, final report %s ps, %+.1f ps (%s)\n",
                    mode, corner, side, a, b, d, (d <= 1 && d >= -1) ? "within 1 ps" : "over 1 ps"}'
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "handoff_check: FAIL $name $mode"
    exit 1
fi
echo "handoff_check: $name $mode passes at ss and ff"
