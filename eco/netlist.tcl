source flow/setup.tcl
source flow/common.tcl
source flow/backend_setup.tcl
source eco/common.tcl

read_db $::env(RELEASED_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set patch_dir $::env(PATCH_DIR)

# names as the database keeps them, with escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc read_table {path} {
  set rows {}
  foreach line [read_lines $path] {
    lappend rows [split $line \t]
  }
  return $rows
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "instance $name not found in the released database"
  }
  return $inst
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return $master
}

# a table's reference to a net: one of the patch, a port, or the net on a released pin
proc reference_net {kind name {pin ""}} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
        lappend ::created_nets [$net getName]
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [db_name $name]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "port $name not found"
      }
      return [$bterm getNet]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "pin $name/$pin has no net"
      }
      lappend ::loaded_nets [[$iterm getNet] getName]
      return [$iterm getNet]
    }
  }
  fail "unknown reference $kind"
}
set created_nets {}
set loaded_nets {}

# copied gates
set added {}
foreach row [read_table $patch_dir/cells.tsv] {
  lassign $row name master
  lappend added [odb::dbInst_create $block [master_of $master] [db_name $name]]
}
foreach row [read_table $patch_dir/connections.tsv] {
  lassign $row name pin kind ref ref_pin
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  $iterm connect [reference_net $kind $ref $ref_pin]
}
puts "copied gates: [llength $added]"

# new registers as scan flops, their scan pins joined when they are placed, and changed registers on
# their new data cones
set new_flops {}
set freed_nets {}
set touched_nets {}
foreach row [read_table $patch_dir/registers.tsv] {
  lassign $row kind name master output data_kind data_ref data_pin
  set data_net [reference_net $data_kind $data_ref $data_pin]
  if {$kind eq "new"} {
    regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master -> base flavour
    set inst [odb::dbInst_create $block [master_of [dict get $scan_twins $base]_$flavour] [db_name $name]]
    [$inst findITerm D] connect $data_net
    [$inst findITerm QN] connect [reference_net net $output]
    lappend new_flops $inst
    lappend added $inst
  } else {
    set data [[find_inst $name] findITerm D]
    lappend freed_nets [$data getNet]
    lappend touched_nets [[$data getNet] getName]
    $data disconnect
    $data connect $data_net
  }
}
global_connect
puts "new registers: [llength $new_flops], changed: [llength $freed_nets]"

# gates left without a load are removed, back along their inputs
set removed {}
set removed_nets {}
while {[llength $freed_nets] > 0} {
  set net [lindex $freed_nets 0]
  set freed_nets [lrange $freed_nets 1 end]
  if {[$net getBTerms] ne "" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend freed_nets [$iterm getNet]
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  lappend removed_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "gates removed: [llength $removed]"

# nets that the routing step takes up and routes again
set changed {}
foreach name [lsort -unique [concat $created_nets $loaded_nets $touched_nets]] {
  if {[lsearch -exact $removed_nets $name] < 0} {
    lappend changed $name
  }
}
write_lines $build_dir/7_1_netlist.nets $changed
set names {}
foreach inst $added {
  lappend names [$inst getName]
}
write_lines $build_dir/7_1_netlist.cells $names
write_lines $report_dir/7_1_netlist.txt [concat [list "added [llength $added]" "removed [llength $removed]" \
  "changed nets [llength $changed]"] [lmap name $removed {string cat "removed " $name}]]
write_stage 7_1_netlist
