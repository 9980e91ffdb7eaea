#!/bin/bash
# Runs every bad-input case against its own check and expects that check to fail.
# Usage: scripts/test_checks.sh [ODB]; the default is the stitched design.
set -u
odb=${1:-build/cordoba_fdb/stitch.odb}
status=0
for case_file in tests/cases/*.tcl; do
    check=$(sed -n 's/^# check: //p' "$case_file")
    script=scripts/check_design.tcl
    [ "$check" = constraints ] && script=scripts/check_constraints.tcl
    output=$(CHECK_ODB=$odb CHECK_CASE=$case_file CHECK_ONLY=$check BUILD_DIR=$(dirname "$odb") \
        openroad -exit -no_splash -threads 4 "$script" 2>&1)
    code=$?
    echo "== $case_file ($check), exit $code"
    echo "$output" | grep -A3 "^check $check.*FAIL" | head -6
    if [ $code -eq 0 ] || ! echo "$output" | grep -q "^check $check.*FAIL"; then
        echo "   expected check $check to fail"
        status=1
    fi
done
exit $status
