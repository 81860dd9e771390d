# repair margins after the tree
# setup at SS read 13 ps worse after extraction than at global route (run F2), so global route repairs
# with more margin; a hold margin of 15 ps there took 1,086 buffers at FF and overflowed M5 and M6
set grt_setup_margin 20
set grt_hold_margin 10
# slew against the 0.32 ns limit came out up to 15% higher after extraction than at global route
set grt_slew_margin 20
set grt_cap_margin 10
set eco_setup_margin 3
# sign-off read FF hold on a scan input that this repair had left alone at +0.006 ps (run G3) and at
# -1.3 ps (run G4), so hold is repaired to 8 ps above zero
set eco_hold_margin 8

# routing
set min_routing_layer M2
set max_routing_layer M7
# clock nets keep to M5 and M6, the layers that the tree's wire estimate assumes
set min_clock_routing_layer M5
set max_clock_routing_layer M6
# run C1 overflowed on M4 and M6 at the bank channel mouths while M5 to M7 were a quarter used at most,
# so the upper layers keep less in reserve; M2 and M3 keep more, since the first detailed route of run F1
# left 13,068 violations, most of them end-of-line and short markers on M2; with the clock nets kept to
# M5 and M6, M6 overflowed by one track in 7 gcells over the bank rows, where M4 is blocked, and again
# after the FF hold buffers at 0.05, so M5 and M6 keep nothing in reserve
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.0 M6 0.0 M7 0.1}
set route_threads $backend_threads
set congestion_iterations 30
# a gap takes fill of its neighbours' threshold implant, so every flavour in use has its own
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# stream out
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt
