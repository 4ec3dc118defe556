source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/final
file mkdir $stage_dir

# DESIGN
set ::clock_tree_built 1
load_stage_scenes $build_dir/route/$design.odb $timing_modes $timing_corners
set scenes [timing_scenes $timing_modes $timing_corners]
source $platform_dir/setRC.tcl

# CHECKS
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# OUTPUTS
# Written ahead of extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every scene reads the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# REPORTS
report_timing_scenes $stage_dir $scenes
report_routed $stage_dir $scan_chains $scenes [timing_scenes func $timing_corners]
