#!/bin/sh
# run.sh RTL_DIR WORK_DIR
rtl=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
    echo "reset_x FAIL: $1"
    exit 1
}

ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
mkdir -p "$work" || fail "cannot create $work"

# kit cells of the clock muxes and buffer from the kit's own models
timeout 300 iverilog -g2012 -gsupported-assertions -s reset_x_tb -o "$work/reset_x.vvp" \
    -l "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -l "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$here/reset_x_tb.sv" "$here/../../macros/fakeregfile_64x64.sv" "$here/../../macros/fakeram7_256x32.sv" \
    "$rtl"/*.sv > "$work/build.log" 2>&1 || fail "iverilog could not build the bench (see $work/build.log)"
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/reset_x.log" 2>&1
status=$?
grep -v '\$finish called' "$work/reset_x.log"
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/reset_x.log)"
grep -q "^reset_x PASS" "$work/reset_x.log" || grep -q "^reset_x FAIL" "$work/reset_x.log" ||
    fail "no result in $work/reset_x.log"
grep -q "^reset_x PASS" "$work/reset_x.log"
