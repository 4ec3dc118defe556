source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl

# The routed slice gives the views for sign-off at the top. The placed one
# gives early views, from which the top's floorplan can start before routing.
set corner [setting AEC_CORNER slow]
set source_stage [setting AEC_VIEW_SOURCE final]
if {$source_stage eq "final"} {
  set stage_dir $build_dir/views
  set view_name ${design}_[dict get {slow SS typical TT fast FF} $corner]
} else {
  set stage_dir $build_dir/abstract
  set view_name ${design}_$corner
}
file mkdir $stage_dir

# DESIGN
load_stage $build_dir/$source_stage/$design.odb $corner

# The timing views are written without the ports' driving cells, which would
# otherwise be counted into every arc of the model. The constraint files are
# copied together, since one sources the other.
set model_sdc_dir $stage_dir/sdc_$corner
file mkdir $model_sdc_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $model_sdc_dir/[file tail $file] w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $handle $line
    }
  }
  close $handle
}

if {$source_stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $model_sdc_dir/[file tail $view_sdc_file]
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/$design.spef
} else {
  read_sdc $model_sdc_dir/[file tail $view_sdc_file]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
write_timing_model -library_name $view_name $stage_dir/$view_name.lib
