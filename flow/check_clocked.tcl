source flow/setup.tcl
source flow/common.tcl

# every register clocked and every endpoint constrained, in one mode (MODE = func or shift), on a
# database (CHECK_DB), by the timer's own check and clock arrivals
set mode $::env(MODE)
set source $::env(CHECK_DB)
set name [file rootname [file tail $source]]
read_db $source
read_libraries SS
tee -variable sdc_log -quiet [list read_sdc $root_dir/constraints/$mode.sdc]
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log message]} {
  fail "$mode.sdc: $message"
}

# a clock gate whose SE is held at 1 passes no rising edge in this timer, so shift is timed with scan_en
# free, as the flow repairs it; sign-off holds it at 1
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# the timer's check: register clock pins without a clock, and unconstrained endpoints
tee -variable setup_log -quiet {check_setup -verbose -no_clock -unconstrained_endpoints}
set unclocked {}
set endpoints {}
set list_name ""
foreach line [split $setup_log \n] {
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.$} $line]} {
    set list_name unclocked
  } elseif {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set list_name endpoints
  } elseif {[string match "  *" $line] && $list_name ne ""} {
    lappend $list_name [string trim $line]
  } else {
    fail "unparsed line of check_setup: $line"
  }
}

# a forwarded clock's port and an asynchronous input's bounded path are not loose ends, nor in shift
# the scan enable pins, which sign-off holds at 1 and which have no input delay once scan_en is free
set sources {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend sources [get_full_name $clock_source]
  }
}
set loose {}
foreach endpoint $endpoints {
  if {$endpoint in $sources || ($mode eq "shift" && [string match */SE $endpoint])} {
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
    continue
  }
  lappend loose $endpoint
}

# the active edge must reach each register's clock pin
set no_edge {}
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set pin_name [get_full_name $pin]
  if {[get_property $pin clocks] eq ""} {
    if {$pin_name ni $unclocked} {
      lappend unclocked $pin_name
    }
    continue
  }
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set edge [expr {[string match DFFL* $master] ? "fall" : "rise"}]
  if {[get_property $pin arrival_max_$edge] eq "-INF"} {
    lappend no_edge $pin_name
  }
}

file mkdir $report_dir
set report [open $report_dir/${name}_clocked_$mode.txt w]
puts $report "$source, $mode mode: $registers register clock pins"
foreach {label names} [list "without a clock" $unclocked "without their active edge" $no_edge \
                         "unconstrained endpoints" $loose] {
  puts $report "[llength $names] $label"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report

if {[llength $unclocked] + [llength $no_edge] + [llength $loose] > 0} {
  fail "$mode mode: [llength $unclocked] register clock pins without a clock, [llength $no_edge] without their\
active edge ([lrange $no_edge 0 9]), [llength $loose] unconstrained endpoints ([lrange $loose 0 9])"
}
puts "check_clocked PASS: $mode mode, $registers register clock pins clocked, every endpoint constrained"
