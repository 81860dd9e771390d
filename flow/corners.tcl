# timing views of several corners in one session
proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::cell_libs($corner) $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# STA pins of one odb net whose instance matches a pattern
proc net_pins {net pattern} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
      lappend found $pin
    }
  }
  return $found
}

# extraction reaches the timer only through a SPEF read back
proc extract_for_timing {name} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  file mkdir $::build_dir/objects
  set spef $::build_dir/objects/$name.spef
  write_spef $spef
  read_spef $spef
}
