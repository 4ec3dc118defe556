source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/place
file mkdir $stage_dir

# DESIGN
load_stage $build_dir/floorplan/$design.odb slow
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
# Four bands of equal count from the spine edge up, each a serpentine from
# west to east, so that every chain starts near the scan_in pins and ends
# near scan_out. Each chain leaves through a lockup latch.
set flops [lsort -integer -index 4 [scan_flops $scan_domains]]
set chain 0
foreach band [split_even $flops $scan_chains] {
  set block [ord::get_db_block]
  set ordered [scan_path_order $band $scan_band]
  lassign [stitch_chain $chain [$block findBTerm "scan_in\[$chain\]"] $ordered $lockup_cell] source clock last
  set latch [add_lockup $lockup_cell [port_net [clock_port $clock]] $last scan_lockup_$chain]
  scan_link $source [$latch findITerm D]
  scan_link [$latch findITerm Q] [$block findBTerm "scan_out\[$chain\]"]
  incr chain
}
global_connect

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
check_placed_design $stage_dir $power_net $ground_net

# REPORTS
report_placed $stage_dir $scan_chains
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# CONGESTION
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
