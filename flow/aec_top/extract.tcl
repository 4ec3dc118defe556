source flow/common/libraries.tcl
source flow/aec_top/setup.tcl

set stage_dir $build_dir/[setting AEC_STAGE final]

# DESIGN
read_kit_lefs
read_lef [dict get $hard_blocks aec_slice lef]
read_def $stage_dir/$design.def

# PARASITICS
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
