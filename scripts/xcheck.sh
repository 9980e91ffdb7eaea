#!/bin/bash
# Four-state power-up reset check of the RTL in Icarus
# Usage: scripts/xcheck.sh [-r RTL_FOLDER] [-w WORK_FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=""
work=$root/build/sim/xcheck

while getopts "r:w:" option; do
    case $option in
        r) rtl_dir=$OPTARG ;;
        w) work=$OPTARG ;;
        *) echo "usage: $0 [-r RTL_FOLDER] [-w WORK_FOLDER]"; exit 2 ;;
    esac
done

fail() {
    echo "xcheck: FAIL, $*"
    exit 1
}

[ -z "$rtl_dir" ] || [ -d "$rtl_dir" ] || fail "no folder $rtl_dir"

for tool in iverilog vvp jq; do
    command -v $tool > /dev/null || fail "$tool not found"
done
ram_models=${FLOW_HOME:-}/platforms/asap7/verilog
[ -d "$ram_models" ] || fail "no SRAM models under \$FLOW_HOME"
mkdir -p "$work" || fail "cannot create $work"

# RTL in the order of design.json, from another folder with -r
files=()
for file in $(jq -r '.files[]' "$root/design.json") ; do
    [ -n "$rtl_dir" ] && file=$rtl_dir/$(basename "$file") || file=$root/$file
    [ -f "$file" ] || fail "$file missing"
    files+=("$file")
done

# The kit's SRAM models OR each write into the old word, and Icarus rejects their specify blocks,
# so we simulate copies with a plain write and no timing checks.
for ram in fakeram7_256x256 fakeram_256x128; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' \
        "$ram_models/$ram.v" > "$work/$ram.v" || fail "cannot copy $ram.v"
    grep -q "mem\[addr_in\] <= wd_in;" "$work/$ram.v" || fail "write of $ram.v not corrected"
done

# Compile and run
start=$SECONDS
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$root/tests/xcheck_tb.sv" "${files[@]}" \
    "$root/tests/icg_model.v" "$work/fakeram7_256x256.v" "$work/fakeram_256x128.v" \
    > "$work/compile.log" 2>&1
status=$?
cat "$work/compile.log"
[ $status -eq 0 ] || fail "compile errors"

vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -v "\$finish called" "$work/run.log"
echo "xcheck: $((SECONDS - start)) s"

# An SRAM enabled with an unknown address or write enable loses its whole array in the model.
if grep -q "^warning: ce_in=1" "$work/run.log"; then
    fail "an SRAM was enabled with an unknown address or write enable"
fi
[ $status -eq 0 ] && grep -q "^xcheck: PASS" "$work/run.log" || exit 1
