source flow/setup.tcl
source flow/common.tcl

# one corner a session, since with several loaded the fast model takes the slow clock-to-output
set corner $::env(CORNER)
read_stage 6_final
read_libraries $corner
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $build_dir/6_final_$corner.spef
set_propagated_clock [all_clocks]

# the model comes out nominal, since write_timing_model leaves out set_timing_derate, and with one
# clock-to-output table for early and late alike
# dfe_clk is a generated clock on its own port, so the tool relates that port's arcs to the port itself
# (STA-1212 when read back) and the forwarded clock's latency is not in the model
set liberty $build_dir/6_final_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# caveat in the library
set in [open $liberty]
set text [read $in]
close $in
set caveat "$design at $corner in functional mode, from the final database with extracted parasitics and\
without derates; the SRAM macros have typical timing only, so every figure is an estimate"
if {[regsub {comment\s*: "";} $text "comment : \"$caveat\";" text] != 1} {
  fail "$liberty has no empty comment to fill"
}
set out [open $liberty w]
puts -nonewline $out $text
close $out
puts "wrote $liberty"
