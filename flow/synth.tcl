yosys -import
source flow/settings.tcl

# LIBRARIES
set slow_libs {}
foreach vt $map_flavors {
  lappend slow_libs {*}[lsort [glob $setup_dir/lib/asap7sc7p5t_*_${vt}_SS_*.lib]]
}
set flop_lib [lindex [glob $setup_dir/lib/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_SS_*.lib] 0]
set macro_lib $setup_dir/lib/$macro_master.lib

foreach lib [concat $slow_libs [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}

# ELABORATION
read_slang -D SYNTHESIS --top $design -G QUEUE_DEPTH=$queue_depth {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The carry chains map to a Kogge-Stone prefix tree, and no full-adder cells are
# extracted: the kit's FAx1 and HAxp5 are slower than the gates ABC builds.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# REGISTER NAMES
# Each flop is named after the register bit it drives, so that scan, timing
# reports and the ECO can find registers by their RTL names.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_DLATCH*_

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraint_file $build/1_synth.abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.9"
close $constraint
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraint_file
opt_clean -purge

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
proc count_cells {selection} {
  set names [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$names eq ""} {
    return 0
  }
  return [llength [split $names "\n"]]
}

set all_cells [count_cells [list t:* t:$macro_master %d]]
set support_cells 0
foreach pattern [concat $buffer_cells TIEHI* TIELO*] {
  incr support_cells [count_cells t:$pattern]
}
set slvt_cells [count_cells t:*_ASAP7_75t_SL]

tee -q -o $report_dir/synth_stat.txt stat -top $design {*}$liberty_args -liberty $macro_lib
set report [open $report_dir/synth_stat.txt a]
puts $report "logic_cells [expr {$all_cells - $support_cells}]"
puts $report "synth_cells $all_cells"
puts $report "slvt_percent [format %.1f [expr {100.0 * $slvt_cells / $all_cells}]]"
puts $report "queue_depth $queue_depth"
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
