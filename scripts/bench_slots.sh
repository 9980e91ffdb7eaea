#!/bin/bash
# The self-checking testbench in Verilator with another SLOTS value than the one built
# Usage: scripts/bench_slots.sh [-s SLOTS] [-w WORK_FOLDER] [TEST ...]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
slots=4
work=""

while getopts "s:w:" option; do
    case $option in
        s) slots=$OPTARG ;;
        w) work=$OPTARG ;;
        *) echo "usage: $0 [-s SLOTS] [-w WORK_FOLDER] [TEST ...]"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
[ -n "$work" ] || work=$root/build/sim/bench_slots$slots
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload basic repair starve core_reset evt_reset "random +seed=1" "random +seed=2")

fail() {
    echo "bench_slots: FAIL, $*"
    exit 1
}

for tool in verilator jq make; do
    command -v $tool > /dev/null || fail "$tool not found"
done
ram_models=${FLOW_HOME:-}/platforms/asap7/verilog
[ -d "$ram_models" ] || fail "no SRAM models under \$FLOW_HOME"
mkdir -p "$work" || fail "cannot create $work"

# RTL and bench in the order of design.json, with the top's SLOTS set in a copy, since the bench
# passes no parameter to the design
files=()
for file in $(jq -r '.files[], .bench.files[]' "$root/design.json"); do
    [ -f "$root/$file" ] || fail "$file missing"
    if [ "$(basename "$file")" = cordoba_fdb.sv ]; then
        sed "s/^\( *parameter int SLOTS = \)8\b/\1$slots/" "$root/$file" > "$work/cordoba_fdb.sv" \
            || fail "cannot copy $file"
        grep -q "^ *parameter int SLOTS = $slots\b" "$work/cordoba_fdb.sv" || fail "SLOTS not set in $file"
        file=$work/cordoba_fdb.sv
    else
        file=$root/$file
    fi
    files+=("$file")
done

# The kit's SRAM models OR each write into the old word, so we simulate copies with a plain write.
for ram in fakeram7_256x256 fakeram_256x128; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$ram_models/$ram.v" > "$work/$ram.v" \
        || fail "cannot copy $ram.v"
    grep -q "mem\[addr_in\] <= wd_in;" "$work/$ram.v" || fail "write of $ram.v not corrected"
done

# Compile
start=$SECONDS
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
    --top-module cordoba_fdb_tb -o bench --x-initial unique --x-assign unique \
    -I"$root/rtl" -I"$root/tb" "$root/tests/icg_model.v" "$work/fakeram7_256x256.v" \
    "$work/fakeram_256x128.v" "${files[@]}" > "$work/compile.log" 2>&1 \
    || { tail -30 "$work/compile.log"; fail "compile errors"; }
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/compile.log" 2>&1 \
    || { tail -30 "$work/compile.log"; fail "build errors"; }
echo "bench_slots: SLOTS = $slots built in $((SECONDS - start)) s"

# Each test must end with BENCH PASS
failed=0
for test in "${tests[@]}"; do
    name=$(echo "$test" | tr -c 'a-z0-9=\n' '_')
    log=$work/run_$name.log
    timeout 600 "$work/obj/bench" +verilator+seed+1 +slots=$slots +test=$test > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        echo "test=$test: pass $(grep -h "^FIGURE" "$log" | tr '\n' ' ')"
    else
        echo "test=$test: FAIL (exit $status)"
        grep -m 5 -i "fail\|error" "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "bench_slots: SLOTS = $slots, ${#tests[@]} tests, $failed failed, $((SECONDS - start)) s"
[ $failed -eq 0 ]
