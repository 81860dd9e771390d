yosys -import
source flow/setup.tcl

file mkdir $build_dir/objects $report_dir

# one library of the base flavour's gates, since abc crashed on its own merge of several
set seq_lib [lsearch -inline $cell_libs($synth_corner) *_SEQ_${synth_vt}_*]
set map_lib $build_dir/objects/gates_${synth_vt}_${synth_corner}.lib
set merged [open $map_lib w]
set header 1
foreach lib $cell_libs($synth_corner) {
  if {![string match *_${synth_vt}_* [file tail $lib]] || $lib eq $seq_lib} {
    continue
  }
  if {[file extension $lib] eq ".gz"} {
    set text [exec gzip -dc $lib]
  } else {
    set handle [open $lib]
    set text [read $handle]
    close $handle
  }
  set first_cell [string first "\n  cell (" $text]
  if {$header} {
    puts -nonewline $merged [string range $text 0 $first_cell]
    set header 0
  }
  puts -nonewline $merged [string range $text [expr {$first_cell + 1}] [expr {[string last "\}" $text] - 1}]]
}
puts $merged "\}"
close $merged

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# kit cells and macros as black boxes
foreach lib [concat $cell_libs($synth_corner) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
# no flop of the kit has a power-up value
setattr -unset init
hierarchy -check -top $design

# coarse synthesis, one module at a time
keep_hierarchy
synth -top $design -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# clock gates, then flops
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic
set constraints [open $build_dir/objects/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -liberty $map_lib {*}$dont_use_args -constr $build_dir/objects/abc.constr -D $synth_clock_period_ps
splitnets
opt_clean -purge

# clock gates whose enable abc proved always true are taken out, and their registers hang on the gate's
# own clock. proc writes the enable of a register that every branch assigns as an OR of the branch
# conditions (rst_d4 | start | !start in u_retune), which opt does not fold, so clockgate gates it.
# A gate held open passes no rising edge in the flow's timer, which left its registers untimed.
if {![info exists ::env(KEEP_OPEN_CLOCK_GATES)]} {
  set removed 0
  foreach gate [split [tee -q -s result.string select -list t:$clock_gate_cell] \n] {
    if {$gate eq "" || [tee -q -s result.string select -list $gate %ci:+\[ENA\] $gate %d] ne ""} {
      continue
    }
    set gated [tee -q -s result.string select -list $gate %co:+\[GCLK\] $gate %d]
    set clock [tee -q -s result.string select -list $gate %ci:+\[CLK\] $gate %d]
    if {[llength $gated] != 1 || [llength $clock] != 1} {
      error "clock gate $gate: gated clock '$gated', clock '$clock'"
    }
    set module [lindex [split $gate /] 0]
    yosys cd $module
    yosys delete [lindex [split $gate /] 1]
    yosys connect -set [lindex [split [lindex $gated 0] /] 1] [lindex [split [lindex $clock 0] /] 1]
    yosys cd
    incr removed
  }
  puts "clock gates held open and taken out: $removed"
}
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# keep each unit's name on its gates, then flatten
set stat_args [list -liberty $map_lib -liberty $seq_lib]
foreach lib [concat $cell_libs($synth_corner) $macro_libs] {
  if {![string match *_${synth_vt}_* [file tail $lib]]} {
    lappend stat_args -liberty $lib
  }
}
yosys rename -enumerate -pattern g_% c:*
tee -q -o $report_dir/1_synth_hierarchy.txt stat {*}$stat_args -top $design
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $report_dir/1_synth_check.txt check

# reports
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
