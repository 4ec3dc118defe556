source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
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
# Each clock domain is cut into four runs of equal count along a serpentine
# from west to east. Top segment i takes run i of every domain in the order
# tck, cfg_clk, core_clk, with a lockup latch at each change, and then enters
# slice 0's chain i through a lockup latch. The slices follow in the interface's order.
set block [ord::get_db_block]
set flops [scan_flops $scan_domains]
set runs {}
foreach clock $scan_domains {
  set domain_flops {}
  foreach flop $flops {
    if {[lindex $flop 1] eq $clock} {
      lappend domain_flops $flop
    }
  }
  dict set runs $clock [split_even [scan_path_order $domain_flops $scan_band] $scan_chains]
}
set slices [slices_by_id $slice_master]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segment {}
  foreach clock $scan_domains {
    lappend segment {*}[lindex [dict get $runs $clock] $chain]
  }
  lassign [stitch_chain $chain [$block findBTerm "scan_in\[$chain\]"] $segment $lockup_cell] source last_clock last_inst
  # The segment ends on the west column's early branch and slice 0 lies on a
  # late tap, so the chain changes clock branch there: a lockup latch on the
  # launching clock holds the data for half a period.
  set latch [add_lockup $lockup_cell [port_net [clock_port $last_clock]] $last_inst "scan_lockup_${chain}_slices"]
  scan_link $source [$latch findITerm D]
  set source [$latch findITerm Q]
  foreach id $slice_chain_order {
    set slice [dict get $slices $id]
    scan_link $source [$slice findITerm "scan_in\[$chain\]"]
    set source [$slice findITerm "scan_out\[$chain\]"]
  }
  scan_link $source [$block findBTerm "scan_out\[$chain\]"]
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
