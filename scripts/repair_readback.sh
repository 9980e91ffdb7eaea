#!/bin/bash
# Link-down repair time in Verilator with group-memory read-backs in all or some reserved slots, and with status reads
# Usage: scripts/repair_readback.sh [-w WORK_FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/sim/repair_readback
modes=(readback readback2 readback3 readback4 status)

while getopts "w:" option; do
    case $option in
        w) work=$OPTARG ;;
        *) echo "usage: $0 [-w WORK_FOLDER]"; exit 2 ;;
    esac
done

# A run that cannot be judged fails under a key of its own, which is never pending.
fail() {
    echo "check repair_bench: FAIL, $*"
    exit 1
}

for tool in verilator jq make timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
ram_models=${FLOW_HOME:-}/platforms/asap7/verilog
[ -d "$ram_models" ] || fail "no SRAM models under \$FLOW_HOME"
mkdir -p "$work" || fail "cannot create $work"

# RTL in the order of design.json
rtl_list=$(jq -r '.files[]' "$root/design.json") || fail "cannot read design.json"
[ -n "$rtl_list" ] || fail "no RTL files in design.json"
files=()
for file in $rtl_list; do
    [ -f "$root/$file" ] || fail "$file missing"
    files+=("$root/$file")
done
bench=$root/tests/repair_readback_tb.sv
[ -f "$bench" ] || fail "$bench missing"

# The kit's SRAM models OR each write into the old word, so we simulate copies with a plain write.
for ram in fakeram7_256x256 fakeram_256x128; do
    [ -f "$ram_models/$ram.v" ] || fail "$ram.v missing under \$FLOW_HOME"
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$ram_models/$ram.v" > "$work/$ram.v" \
        || fail "cannot copy $ram.v"
    grep -q "mem\[addr_in\] <= wd_in;" "$work/$ram.v" || fail "write of $ram.v not corrected"
done

# Compile
start=$SECONDS
rm -rf "$work/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --prefix Vrepair \
    --top-module repair_readback_tb -o repair_readback --x-initial unique --x-assign unique \
    -I"$root/rtl" "$root/tests/icg_model.v" "$work/fakeram7_256x256.v" "$work/fakeram_256x128.v" \
    "${files[@]}" "$bench" > "$work/compile.log" 2>&1 \
    || { tail -30 "$work/compile.log"; fail "compile errors"; }
make -s -C "$work/obj" -f Vrepair.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/compile.log" 2>&1 \
    || { tail -30 "$work/compile.log"; fail "build errors"; }
echo "repair_readback: built in $((SECONDS - start)) s"

# Each mode must print one verdict line of its own
failed=0
for mode in "${modes[@]}"; do
    check=repair_readback
    [ "$mode" = status ] && check=repair_status
    log=$work/run_$mode.log
    mode_start=$SECONDS
    timeout 600 "$work/obj/repair_readback" +verilator+seed+1 +mode=$mode > "$log" 2>&1
    status=$?
    grep "^$check: \|^check repair_bench: " "$log"
    verdicts=$(grep -c "^check $check:" "$log")
    verdict=$(grep -m 1 "^check $check:" "$log")
    if [ $status -eq 124 ]; then
        verdict="check repair_bench: FAIL, mode $mode timed out after 600 s"
    elif grep -q "^check repair_bench: " "$log"; then
        verdict="repair_readback: mode $mode not judged"
    elif [ "$verdicts" -ne 1 ]; then
        verdict="check repair_bench: FAIL, mode $mode gave $verdicts verdict lines (exit $status)"
    elif [ $status -ne 0 ]; then
        verdict="check repair_bench: FAIL, mode $mode simulation exit $status ($verdict)"
    fi
    echo "$verdict"
    echo "repair_readback: mode $mode ran in $((SECONDS - mode_start)) s"
    echo "$verdict" | grep -q "^check $check: PASS" || failed=$((failed + 1))
done
echo "repair_readback: ${#modes[@]} modes, $failed failed, $((SECONDS - start)) s"
[ $failed -eq 0 ]
