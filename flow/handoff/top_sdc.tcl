source flow/common/libraries.tcl
source flow/aec_top/setup.tcl

set mode [setting AEC_MODE func]
set out_dir [setting AEC_HANDOFF_DIR build/handoff]/$design
file mkdir $out_dir

# DESIGN
# The port budgets count from the mean clock arrival at the top's registers,
# which the constraints find on the routed tree. Written out, they name the
# reference register, so the chip needs none of the project's procedures.
load_stage $build_dir/final/$design.odb slow
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc [file dirname $sdc_file]/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 3 $out_dir/${design}_$mode.sdc
