# ============================================================================
# synth.tcl: Yosys synthesis of one level to ASAP7
# ============================================================================

yosys -import
source flow/scripts/settings.tcl

# Cells and macros as black boxes
foreach lib [concat $libs_SS $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Design
set slang_args [list --top $top_module -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top_module

# Partitions stay whole at the top. Their instances take no parameters, so
# the loop indices that the front end attaches to them are dropped.
foreach module $blackboxes {
  setattr -mod -set blackbox 1 $module
  set instances "$top_module/t:$module"
  set dump [tee -q -s result.string dump $instances]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name $instances
  }
}

# Generic synthesis, flat below the level
synth -top $top_module -flatten -noabc -run :fine
synth -top $top_module -flatten -noabc -run fine:check
opt -purge

# Register names from their RTL signals
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*SR*

# Flops, DFFHQN only so that every flop has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob $synth_libs *SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic, mapped for the clock period
setundef -zero
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Constants and nets
hilomap -singleton -locell {*}$tie_low L -hicell {*}$tie_high H
splitnets
opt_clean -purge
check -assert -mapped

# Cell counts
file mkdir $build_dir
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args -liberty $seq_lib
proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list $::top_module/$pattern]]
}
set all_cells [count_cells t:*_ASAP7_75t_*]
set buffers   [count_cells t:BUF*_ASAP7_75t_*]
set ties      [count_cells t:TIE*_ASAP7_75t_*]
set flops     [count_cells t:DFF*_ASAP7_75t_*]
set gates     [count_cells t:ICG*_ASAP7_75t_*]
set macros    [count_cells t:fake*]
set counts [open $build_dir/synth_cells.txt w]
puts $counts "level          $level"
puts $counts "cells          $all_cells"
puts $counts "logic_cells    [expr {$all_cells - $buffers - $ties}]"
puts $counts "buffers        $buffers"
puts $counts "ties           $ties"
puts $counts "flops          $flops"
puts $counts "clock_gates    $gates"
puts $counts "macros         $macros"
close $counts

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
