#!/bin/sh
# run.sh RTL_DIR WORK_DIR
rtl=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "reset_start FAIL: $1"
    exit 1
}

for file in clock_reset sync_2ff clock_mux clock_buffer; do
    [ -f "$rtl/$file.sv" ] || fail "no $file.sv in $rtl"
done
mkdir -p "$work" || fail "cannot create $work"

# kit cells of the clock muxes and buffer from the kit's own models
timeout 300 iverilog -g2012 -s reset_start_tb -o "$work/reset_start.vvp" \
    -l "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -l "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$here/reset_start_tb.sv" "$rtl/clock_reset.sv" "$rtl/sync_2ff.sv" "$rtl/clock_mux.sv" "$rtl/clock_buffer.sv" \
    > "$work/build.log" 2>&1 || fail "iverilog could not build the bench (see $work/build.log)"
timeout 600 vvp -n "$work/reset_start.vvp" > "$work/reset_start.log" 2>&1
status=$?
grep -v '\$finish called' "$work/reset_start.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/reset_start.log)"
grep -q "^reset_start PASS" "$work/reset_start.log" || grep -q "^reset_start FAIL" "$work/reset_start.log" ||
    fail "no result in $work/reset_start.log"
grep -q "^reset_start PASS" "$work/reset_start.log"
