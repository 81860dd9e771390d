# wire estimates before detailed routing
# against extraction of run F2 (2,575 sampled nets), the placement estimate with the kit's signal average
# was 9 to 12% low on nets over 5 fF, and their load slew 9% low, so signal wires are scaled by 1.1;
# the global-route estimate was within 3% on those nets and is left as the kit sets it
set signal_rc_scale 1.1
set kit_signal_rc {3.23151e-02 1.73323e-01}

# clock nets route on M5 and M6 only (backend settings), so their estimate is the mean of those two layers
set clock_rc {1.55812e-02 1.738695e-01}

proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  lassign $::kit_signal_rc resistance capacitance
  set_wire_rc -signal -resistance [expr {$::signal_rc_scale * $resistance}] \
    -capacitance [expr {$::signal_rc_scale * $capacitance}]
  lassign $::clock_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}
