source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/route.tcl

set stage_dir $build_dir/final
file mkdir $stage_dir

set scenes [load_routed_stage $build_dir/route/$design.odb]
check_final_layout

# OUTPUTS
# Written ahead of extraction, which drops the router's patches
write_layout $stage_dir
write_verilog $stage_dir/$design.v

# PARASITICS
# ASAP7 has one set of extraction rules, so every scene reads the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# REPORTS
report_timing_scenes $stage_dir $scenes
report_routed $stage_dir $scan_chains $scenes [timing_scenes func $timing_corners]
