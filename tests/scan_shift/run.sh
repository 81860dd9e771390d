#!/bin/sh
# run.sh NETLIST CHAINS ORDER WORK_DIR
netlist=$1
chains=$2
order=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
    echo "scan_shift FAIL: $1"
    exit 1
}

for file in "$netlist" "$chains" "$order"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj"

# cell models from the typical Liberty of every flavour
reads=""
for vt in LVT RVT SLVT; do
    for group in SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                 AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz; do
        reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group;"
    done
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" >/dev/null 2>&1 ||
    fail "yosys could not write the cell models (see $work/cells.log)"

# references to every scan flop's output
awk '{ printf "  assign stage_qn[%d] = dut.\\%s .QN;\n", NR - 1, $2 }
     END { if (NR == 0) exit 1 }' "$order" > "$work/stage_assigns.svh" || fail "no flops in $order"
{
    echo "  localparam int STAGES = $(wc -l < "$order");"
    echo "  wire [STAGES-1:0] stage_qn;"
    cat "$work/stage_assigns.svh"
} > "$work/stages.svh"

start=$(date +%s)
timeout 900 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" \
    "$here/scan_shift_tb.sv" "$netlist" "$work/cells.v" "$here/clock_gate.v" "$stdcell/empty.v" \
    "$here/../../macros/fakeregfile_64x64.sv" "$here/../../macros/fakeram7_256x32.sv" \
    > "$work/build.log" 2>&1 || fail "verilator build failed (see $work/build.log)"
built=$(date +%s)
timeout 300 "$work/obj/Vscan_shift_tb" +chains="$chains" +order="$order" > "$work/shift.log" 2>&1
status=$?
done_at=$(date +%s)
echo "scan_shift build $((built - start)) s, run $((done_at - built)) s"
grep -v '^- ' "$work/shift.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/shift.log)"
grep -q "^scan_shift PASS" "$work/shift.log" || grep -q "^scan_shift FAIL" "$work/shift.log" ||
    fail "no result in $work/shift.log"
grep -q "^scan_shift PASS" "$work/shift.log"
