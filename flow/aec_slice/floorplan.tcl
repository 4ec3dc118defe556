source flow/common/libraries.tcl
source flow/aec_slice/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# DESIGN
read_kit_lefs
read_kit_liberty slow
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# CORE SIZE
set areas [area_by_kind]
set scan_growth [scan_swap_growth $scan_swap]
set sram_inputs 0
foreach cell $macro_cells {
  foreach inst [instances_of $cell] {
    incr sram_inputs [macro_signal_inputs $inst]
  }
}
set hold_area [expr {$sram_inputs * $sram_hold_buffers * [master_area $hold_buffer_cell]}]
set routed_cells [expr {([dict get $areas cells] + $scan_growth) * (1 + $repair_growth) + $hold_area}]

# Taps follow the core size, so the estimate is taken twice. The macro columns
# cut most rows into several pieces with end taps of their own, which comes to
# about six taps a row over the plain spacing.
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($routed_cells + $tap_area + [dict get $areas blocks]) / $target_utilization}]
  lassign [core_size $core_area $die_aspect $core_margin] core_width core_height
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 6}]
  set tap_area [expr {$core_height / $row_height * $taps_per_row * [master_area $tap_cell]}]
}

set macro_height [microns [[[ord::get_db] findMaster $coefficient_macro] getHeight]]
set least_height [expr {$macro_height + $macro_keepout + $spine_strip}]
if {$core_height < $least_height} {
  puts "floorplan: core raised from [format %.2f $core_height] um to hold the coefficient columns"
  lassign [core_size [expr {$least_height * ($die_aspect * $least_height)}] $die_aspect $core_margin] core_width core_height
}

puts [format "floorplan: synthesis %.1f um2, scan %.1f, SRAM hold %.1f (%d inputs), routed estimate %.1f" \
  [dict get $areas cells] $scan_growth $hold_area $sram_inputs $routed_cells]
puts [format "floorplan: macros %.1f um2, taps %.1f, core %.2f x %.2f um" \
  [dict get $areas blocks] $tap_area $core_width $core_height]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# COEFFICIENT COLUMNS
# Three full-height columns at each short end, against the edge away from the
# spine. Pins face the centre: the west group is mirrored, the east group not.
set coefficients [instances_of $coefficient_macro]
if {[llength $coefficients] != 6} {
  error "floorplan: expected six $coefficient_macro, found [llength $coefficients]"
}
set macro_width [microns [[[ord::get_db] findMaster $coefficient_macro] getWidth]]
set column_pitch [expr {$macro_width + $coefficient_channel}]
set macro_y [snap_down [expr {$core_ury - $macro_height}] 0 $macro_y_grid]

for {set i 0} {$i < 3} {incr i} {
  set x [snap_down [expr {$core_llx + $i * $column_pitch}] $core_llx $site_width]
  place_macro -macro_name [[lindex $coefficients $i] getName] -location [list $x $macro_y] -orientation MY
}
for {set i 3} {$i < 6} {incr i} {
  set x [expr {$core_urx - (6 - $i) * $macro_width - (5 - $i) * $coefficient_channel}]
  set x [snap_down $x $core_llx $site_width]
  place_macro -macro_name [[lindex $coefficients $i] getName] -location [list $x $macro_y] -orientation R0
}

# CENTRE MACROS
# History, Gram and error SRAMs stand against the same edge. The history and
# Gram SRAMs face each other across the centre channel, where the filter lane's
# Gram update and the solver sit. The error SRAM faces the Gram SRAM's back.
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set west_edge [expr {$centre_x - $centre_channel / 2.0}]
set east_edge [expr {$centre_x + $centre_channel / 2.0}]
foreach {cell side} $centre_macros {
  set inst [lindex [instances_of $cell] 0]
  if {$inst eq ""} {
    error "floorplan: no $cell in the netlist"
  }
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set y [snap_down [expr {$core_ury - $height}] 0 $macro_y_grid]
  if {$side eq "west"} {
    set x [snap_down [expr {$west_edge - $width}] $core_llx $site_width]
    set west_edge [expr {$x - $centre_channel}]
    set orientation MY
  } else {
    set x [snap_down $east_edge $core_llx $site_width]
    set east_edge [expr {$x + $width + $centre_channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set core_box [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box yMax] > [$core_box yMax] || [$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax]} {
      error "floorplan: [$inst getName] was moved out of the core"
    }
  }
}

# KEEP-OUTS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# POWER GRID
source flow/aec_slice/pdn.tcl

# PINS
# Every port sits on the spine edge between the two coefficient groups, in a
# fixed group order, so that both rows at the top see the same pin positions.
# The pins are spread evenly over that stretch: packed, 61 of the 150 came
# within 20 um (run 12's first slice), right beside the first spine stage's
# fence at the top, where the top's routing was most crowded.
set pins_from [expr {$core_llx + 3 * $macro_width + 2 * $coefficient_channel}]
set pins_to [expr {$core_urx - 3 * $macro_width - 2 * $coefficient_channel}]
constrain_pin_groups $pin_groups $pin_edge $pins_from $pins_to 1
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks

# SCAN FLOPS
scan_swap_flops $scan_swap $scan_enable
global_connect

# OUTPUTS
report_floorplan $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
