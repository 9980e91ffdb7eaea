#!/bin/bash
# Scan shift simulation of a stitched database through every chain
# Usage: scripts/scan_shift.sh [-c CHAIN_FILE] [-n NETLIST] [-w WORK_FOLDER] [ODB]
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
chain_file=""
netlist=""
work=$root/build/sim/scan_shift

while getopts "c:n:w:" option; do
    case $option in
        c) chain_file=$OPTARG ;;
        n) netlist=$OPTARG ;;
        w) work=$OPTARG ;;
        *) echo "usage: $0 [-c CHAIN_FILE] [-n NETLIST] [-w WORK_FOLDER] [ODB]"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
odb=${1:-$root/build/cordoba_fdb/stitch.odb}
[ -n "$chain_file" ] || chain_file=$(dirname "$odb")/chains.txt

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

tools="yosys iverilog vvp"
[ -n "$netlist" ] || tools="openroad $tools"
for tool in $tools; do
    command -v $tool > /dev/null || fail "$tool not found"
done
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -d "$lib_dir" ] || fail "no Liberty folder under \$FLOW_HOME"
[ -f "$chain_file" ] || fail "chain file $chain_file missing"
mkdir -p "$work" || fail "cannot create $work"
start=$SECONDS

# Flat netlist without the cells that have no signal pins (taps, fillers, decaps)
if [ -z "$netlist" ]; then
    [ -f "$odb" ] || fail "database $odb missing"
    netlist=$work/netlist.v
    rm -f "$netlist"
    cat > "$work/write_netlist.tcl" <<EOF
read_db {$odb}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [\$lib getMasters] {
        set signals 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!\$signals} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical {$netlist}
EOF
    openroad -exit -no_splash -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || { tail -20 "$work/write_netlist.log"; fail "write_verilog failed"; }
    echo "netlist of $odb written"
fi
[ -f "$netlist" ] || fail "netlist $netlist missing"

# Chain file: lengths, and a probe of every listed flop in chain order
for file in scan_probes.svh lengths.txt chain_flops.txt scan_shift.vvp run.log; do
    rm -f "$work/$file"
done
awk -v probes="$work/scan_probes.svh" -v lengths="$work/lengths.txt" -v names="$work/chain_flops.txt" '
    /^chain [0-9]+ [0-9]+$/ {
        chain = $2
        if (chain in listed) { print "chain " chain " listed twice"; bad = 1 }
        listed[chain] = $3
        count[chain] = 0
        next
    }
    NF == 1 && chain != "" {
        name = $1
        gsub(/\\/, "", name)
        count[chain]++
        printf "    probe(%d, %d, \"%s\", dut.\\%s .QN);\n", chain, count[chain], name, name > probes
        print name > names
        next
    }
    NF > 0 { print "unexpected line " NR ": " $0; bad = 1 }
    END {
        for (chain = 0; chain < 9; chain++) {
            if (!(chain in listed)) { print "chain " chain " missing"; bad = 1; continue }
            if (count[chain] != listed[chain]) {
                print "chain " chain ": " count[chain] " flops for " listed[chain]
                bad = 1
            }
            printf "+length%d=%d\n", chain, listed[chain] > lengths
        }
        exit bad
    }' "$chain_file" || fail "chain file $chain_file malformed"

# Every scan flop of the netlist on exactly one chain
awk '$1 ~ /^SDF[HL]x[0-9]+_ASAP7_75t_/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" \
    | sort > "$work/netlist_flops.txt"
sort "$work/chain_flops.txt" > "$work/chain_flops_sorted.txt"
twice=$(uniq -d "$work/chain_flops_sorted.txt" | head -5)
[ -z "$twice" ] || fail "flops on more than one chain: $twice"
unchained=$(comm -23 "$work/netlist_flops.txt" "$work/chain_flops_sorted.txt" | head -5)
[ -z "$unchained" ] || fail "scan flops on no chain: $unchained"
unknown=$(comm -13 "$work/netlist_flops.txt" "$work/chain_flops_sorted.txt" | head -5)
[ -z "$unknown" ] || fail "listed flops that the netlist has as no scan flop: $unknown"
echo "$(wc -l < "$work/netlist_flops.txt") scan flops, all on the chains of $chain_file"

# Cell models from the slow Liberty views. read_liberty leaves out the clock gate, so its model
# comes from tests/icg_model.v, renamed for each gate cell in the netlist.
libraries=""
for vt in RVT LVT SLVT; do
    for library in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        [ -f "$lib_dir/asap7sc7p5t_$library" ] || fail "$lib_dir/asap7sc7p5t_$library missing"
        libraries="$libraries read_liberty -ignore_miss_func -overwrite $lib_dir/asap7sc7p5t_$library;"
    done
done
yosys -q -p "$libraries write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { tail -20 "$work/cells.log"; fail "cell models not written"; }

: > "$work/clock_gates.v"
for gate in $(awk '$1 ~ /^ICG/ { print $1 }' "$netlist" | sort -u); do
    sed "s/ICGx1_ASAP7_75t_R/$gate/" "$root/tests/icg_model.v" >> "$work/clock_gates.v"
done

# SRAMs are black boxes whose outputs stay unknown
cat > "$work/srams.v" <<'EOF'
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = {256{1'bx}};
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = {128{1'bx}};
endmodule
EOF

models=$(cat "$work/cells.v" "$work/clock_gates.v" "$work/srams.v" \
    | awk '/^module / { sub(/\(.*/, "", $2); print $2 }' | sort -u)
missing=$(awk '/^ [A-Za-z]/ && $1 !~ /^(input|output|inout|wire|assign)$/ { print $1 }' "$netlist" | sort -u \
    | comm -23 - <(echo "$models") | head -5)
[ -z "$missing" ] || fail "no simulation model for $missing"

# Compile and shift
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" "$root/tests/scan_shift_tb.sv" \
    "$netlist" "$work/cells.v" "$work/clock_gates.v" "$work/srams.v" > "$work/compile.log" 2>&1
status=$?
head -20 "$work/compile.log"
[ $status -eq 0 ] || fail "compile errors, see $work/compile.log"
echo "compiled after $((SECONDS - start)) s"

vvp -n "$work/scan_shift.vvp" $(cat "$work/lengths.txt") > "$work/run.log" 2>&1
status=$?
grep -v "\$finish called" "$work/run.log"
echo "scan_shift: $((SECONDS - start)) s"
[ $status -eq 0 ] && grep -q "^scan_shift: PASS" "$work/run.log" || exit 1
