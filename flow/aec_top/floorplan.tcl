source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# DESIGN
read_kit_lefs
read_lef [dict get $hard_blocks aec_slice lef]
read_kit_liberty slow
read_block_views slow
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# OUTLINE
# Two rows of slices face the spine, with the west column beside them. The
# die is 6:1, and the west column takes what the slices leave of its width.
set slice_lef [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice_lef getWidth]]
set slice_height [microns [$slice_lef getHeight]]
set core_height [expr {2 * $slice_height + $spine_height}]
set die_height [expr {$core_height + 2 * $edge_margin}]
set core_width [expr {$die_aspect * $die_height - 2 * $edge_margin}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set column_width [expr {$core_width - 4 * $slice_width - 3 * $slice_channel}]

# The top's logic, grown by scan and repair, must fit the west column at the
# placement density. The spine is left as margin for the spine stages.
set top_cells [expr {([dict get [area_by_kind] cells] + [scan_swap_growth $scan_swap]) * (1 + $repair_growth)}]
set column_room [expr {$column_width * $core_height * $place_density}]
puts [format "floorplan: slice %.2f x %.2f um, west column %.2f um, die %.2f x %.2f um" \
  $slice_width $slice_height $column_width [expr {$core_width + 2 * $edge_margin}] $die_height]
puts [format "floorplan: top cells %.0f um2 after scan and repair, west column holds %.0f um2" $top_cells $column_room]
if {$top_cells > $column_room} {
  error "floorplan: the west column is too narrow for the top's logic"
}

set core_llx $edge_margin
set core_lly $edge_margin
set core_urx [expr {$edge_margin + $core_width}]
set core_ury [expr {$edge_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $edge_margin}] [expr {$core_ury + $edge_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
# Slices 0 to 3 fill the upper row from west to east, 4 to 7 the lower row,
# mirrored so that every pin edge faces the spine.
set slices [slices_by_id $slice_master]
if {[dict size $slices] != $slice_count} {
  error "floorplan: expected $slice_count slices, found [dict size $slices]"
}
set spine_bottom [expr {$core_lly + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
dict for {id inst} $slices {
  set column [expr {$id % 4}]
  set x [expr {$core_llx + $column_width + $column * ($slice_width + $slice_channel)}]
  set x [snap_down $x 0 $slice_x_grid]
  if {$id < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX
  }
  $inst setPlacementStatus FIRM
  if {[[$inst getBBox] xMax] > [[[ord::get_db_block] getCoreArea] xMax]} {
    error "floorplan: [$inst getName] was moved out of the core"
  }
}

# SPINE REGIONS
# Each spine stage is fenced into the middle of the stretch of spine between
# the slices of the column that its name gives, with the logic that serves
# only it. The rest of the spine stays open, so the west column is the only
# large free area for the other units, and repair buffers, which join no
# group, still find room along the spine. Synthesis names registers by unit,
# not logic cells.
set spine_registers {}
dict for {unit cells} [cells_by_unit] {
  if {[regexp $spine_unit_pattern $unit -> column]} {
    dict lappend spine_registers $column {*}$cells
  }
}
dict for {column registers} $spine_registers {
  set slice_pair [list [dict get $slices $column] [dict get $slices [expr {$column + 4}]]]
  set cells [concat $registers [adjoining_logic $registers $slice_pair $spine_net_limit]]
  set slice_box [[dict get $slices $column] getBBox]
  set middle [expr {([microns [$slice_box xMin]] + [microns [$slice_box xMax]]) / 2.0}]
  set half [expr {$spine_fence_share * $slice_width / 2.0}]
  fence spine_$column [list [expr {$middle - $half}] [expr {$spine_bottom + $slice_keepout}] \
    [expr {$middle + $half}] [expr {$spine_top - $slice_keepout}]] $cells
}

# KEEP-OUTS AND TAPS
# Row pieces narrower than the channels are dropped, so the channels between
# slices stay plain and carry wires only.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_keepout -halo_width_y $slice_keepout \
  -row_min_width [expr {$plain_channel_limit + 0.5}]

# POWER GRID
source flow/aec_top/pdn.tcl

# PINS
# Streams on the north edge above the west column, in the audio subsystem's
# order. The clock enters the west edge at the spine, everything else along
# the rest of the west edge.
constrain_pin_groups $stream_groups top $core_llx [expr {$core_llx + $column_width}]
set_io_pin_constraint -pin_names $spine_pins \
  -region left:[format %.3f $spine_bottom]-[format %.3f $spine_top]
set stream_pins {}
foreach {group ports} $stream_groups {
  foreach port $ports {
    lappend stream_pins {*}[port_bits $port]
  }
}
set side_pins {}
foreach name [signal_ports] {
  if {$name ni $stream_pins && $name ni $spine_pins} {
    lappend side_pins $name
  }
}
set_io_pin_constraint -pin_names $side_pins -region left:*
place_pins -hor_layers $side_layer -ver_layers $stream_layer \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -exclude bottom:* -exclude right:*

# SCAN FLOPS
scan_swap_flops $scan_swap $scan_enable
global_connect

# OUTPUTS
report_floorplan $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
