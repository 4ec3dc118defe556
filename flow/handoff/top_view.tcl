source flow/common/libraries.tcl
source flow/aec_top/setup.tcl

set corner [setting AEC_CORNER slow]
set view_name ${design}_[dict get {slow SS typical TT fast FF} $corner]
set out_dir [setting AEC_HANDOFF_DIR build/handoff]/$design
set work_dir [setting AEC_HANDOFF_WORK build/handoff_work]/sdc_$corner
file mkdir $out_dir $work_dir

# DESIGN
load_stage $build_dir/final/$design.odb $corner

# CONSTRAINTS
# As for the slice's views, the copies leave out the ports' driving cells,
# which the model writer would otherwise count into every arc
foreach file [concat [glob [file dirname $sdc_file]/*.sdc] constraints/handoff/aec_top_view.sdc] {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $work_dir/[file tail $file] w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $handle $line
    }
  }
  close $handle
}

set ::clock_tree_built 1
read_sdc $work_dir/aec_top_view.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

# VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
write_timing_model -library_name $view_name $out_dir/$view_name.lib
