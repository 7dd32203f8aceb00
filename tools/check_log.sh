#!/bin/bash
# ==========================================================================
# check_log.sh  Fail a layout step on unmatched constraints
# ==========================================================================
# A constraint that names nothing is only a warning in the layout tool
# (STA-0349 to STA-0366: instance, clock, cell, net, pin or port not found).
log=$1
if grep -n -E '\[WARNING STA-03(49|5[0-9]|6[0-6])\]' "$log"; then
    echo "check_log: $log names objects that do not exist"
    exit 1
fi
