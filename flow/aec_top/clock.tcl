source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/trunk.tcl
source flow/common/reports.tcl

set stage_dir $build_dir/cts
file mkdir $stage_dir

# DESIGN
load_stage_scenes $build_dir/place/$design.odb $timing_modes $timing_corners
set scenes [timing_scenes $timing_modes $timing_corners]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Timing repair removes buffers that it finds idle, also the one at a port,
# so the first buffer on every port net is held
set port_buffers [buffer_bare_ports $port_buffer $unbuffered_ports]
puts "cts: buffers on [llength $port_buffers] ports"
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# CORE CLOCK SINKS
# The pin's net feeds three groups: the slices, the spine stages of each
# column, and the rest of the top (the west column)
set block [ord::get_db_block]
set slices [slices_by_id $slice_master]
set root_net [port_net core_clk]
# The lockup latch at the end of each top segment takes the leaf clock of the
# flop that launches into it once the trees stand (see SCAN LOCKUPS below),
# so it stays out of the trees and off the pin's net meanwhile. With the
# latches among the west tree's sinks the builder made that tree 17 levels
# deep and about 670 ps later (run 08).
set segment_lockups {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set latch [$block findInst "scan_lockup_${chain}_slices"]
  if {$latch eq "NULL"} {
    error "cts: top segment $chain has no lockup latch before slice 0"
  }
  [$latch findITerm CLK] disconnect
  lappend segment_lockups $latch
}
set spine_clocks {}
set west_clocks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^\\?([^.\\]+)\\?\.} [$inst getName] -> unit] && [regexp $spine_unit_pattern $unit -> column]} {
    dict lappend spine_clocks $column $iterm
  } else {
    lappend west_clocks $iterm
  }
}
puts "cts: [llength $west_clocks] west column clock pins, spine columns [dict keys $spine_clocks]"

# WEST COLUMN BRANCH
# The west column, with the stream port registers, has a branch of its own
# straight from the pin, ahead of the trunk, so that its lead over the spine
# stages can be set below
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set spine_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
lassign [[[$block findBTerm core_clk] getBBox] yMin] pin_y_dbu
set pin_y [microns $pin_y_dbu]
set west_root [place_clock_cell clk_west_root $clock_root_buffer [expr {$core_west + 1.0}] $pin_y]
[cell_input $west_root] connect $root_net
set west_net [drive_clock_net $west_root clk_west $west_clocks]

# TRUNK
# A balanced trunk along the middle of the spine: a driver at the west edge,
# repeaters to a node midway between the column pairs, on to a node between
# each pair, and on to a tap under the clock pins of each column. Every tap
# sees the same cells and the same length of wire. The trunk nets get
# double width and spacing, which took 150 ps off the taps at the slow
# corner.
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [[[dict get $slices $column] findITerm core_clk] getAvgXY] found x y
  lappend tap_x [microns $x]
}
set west_node [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
set east_node [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
set centre_node [expr {($west_node + $east_node) / 2.0}]
set driver_x [expr {$core_west + 1.0}]
puts [format "cts: trunk nodes at x = %.1f, %.1f and %.1f um, taps at %s" $centre_node $west_node $east_node $tap_x]

set trunk_driver [place_clock_cell clk_trunk_driver $trunk_cell $driver_x $spine_y]
[cell_input $trunk_driver] connect $root_net
set trunk_net [drive_clock_net $trunk_driver clk_trunk {}]
set centre_net [clock_repeaters clk_trunk_centre $trunk_cell $trunk_net $driver_x $centre_node $spine_y \
  [expr {int(ceil(($centre_node - $driver_x) / $trunk_pitch))}]]
set half_count [expr {int(ceil(($centre_node - $west_node) / $trunk_pitch))}]
set half_nets [list \
  [clock_repeaters clk_trunk_west $trunk_cell $centre_net $centre_node $west_node $spine_y $half_count] \
  [clock_repeaters clk_trunk_east $trunk_cell $centre_net $centre_node $east_node $spine_y $half_count]]

# TAPS AND SPINE BRANCHES
# Each tap drives the clock pins of its two facing slices and the root of
# the column's spine branch, which is delayed below once the trees stand
set spine_roots {}
set spine_nets {}
set nodes [list $west_node $east_node]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tap_x $column]
  set node [lindex $nodes [expr {$column / 2}]]
  # At least one repeater a column, so that each tap has a driver and a short
  # leg of its own: two taps on one net came 21 ps apart once routed (run 08)
  set count [expr {max(2, int(ceil(abs($x - $node) / $trunk_pitch)))}]
  set x_before [expr {$node + ($x - $node) * ($count - 1) / double($count)}]
  set branch_net [clock_repeaters clk_trunk_column$column $trunk_cell [lindex $half_nets [expr {$column / 2}]] \
    $node $x_before $spine_y [expr {$count - 1}]]
  set tap [place_clock_cell clk_tap_$column $trunk_tap_cell $x $spine_y]
  [cell_input $tap] connect $branch_net
  set slice_pins [list [[dict get $slices $column] findITerm core_clk] [[dict get $slices [expr {$column + 4}]] findITerm core_clk]]
  set tap_net [drive_clock_net $tap clk_tap_${column}_net $slice_pins]
  set spine_root [place_clock_cell clk_spine_root_$column $clock_root_buffer $x [expr {$spine_y - 2 * $row_height}]]
  [cell_input $spine_root] connect $tap_net
  lappend spine_roots $spine_root
  lappend spine_nets [drive_clock_net $spine_root clk_spine_$column [dict get $spine_clocks $column]]
}
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap)_} [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
foreach inst [concat $trunk_cells [list $west_root]] {
  set_dont_touch [get_cells [$inst getName]]
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk_cells {
  if {![string match clk_tap_* [$inst getName]]} {
    set name [[[cell_output $inst] getNet] getName]
    assign_ndr -ndr clock_trunk -net $name
  }
}

# TREES
# Only the branches are built, so the trunk stays as placed. Nets behind the
# clock gates are listed too, or they would get no tree.
set tree_nets [list clk_west {*}[lmap net $spine_nets {$net getName}] [[port_net cfg_clk] getName] [[port_net tck] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set bare_clock_nets [buffer_bare_clock_nets $clock_root_buffer]
puts "cts: [llength $bare_clock_nets] clock nets without a tree got a buffer"
estimate_parasitics -placement
set lines {}

# GATED AND FREE REGISTERS
# The builder does not balance the trees behind the clock gates against the
# rest, and the gated FIFO rows, two thirds of the west column, come about
# 140 ps later at the slow corner. Each leaf group of ungated registers gets
# delay cells in front of it to meet the gated mean, so that scan and FIFO
# writes see no skew between the two.
set gated_pins {}
set free_pins {}
foreach pin [top_register_clock_pins core_clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[regexp $spine_unit_pattern [lindex [split $name .] 0]]} {
    continue
  }
  if {[string match *.g_row* $name]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
set gated_mean [mean_pin_arrival $gated_pins func_slow]
set before [mean_pin_arrival $free_pins func_slow]
set added 0
dict for {net pins} [pins_by_net $free_pins] {
  set count [expr {int(round(($gated_mean - [mean_pin_arrival $pins func_slow]) / $delay_cell_ps))}]
  if {$count > 0} {
    delay_pins $pins clk_free_delay $count
    incr added $count
  }
}
estimate_parasitics -placement
lappend lines [format "west column: gated registers at %.1f ps, ungated from %.1f to %.1f ps with %d delay cells" \
  $gated_mean $before [mean_pin_arrival $free_pins func_slow] $added]

# SPINE DELAY
# The spine stages must launch with the slices' registers, which sit the
# slice's own tree behind its clock pin. That latency comes from the slice's
# timing model at each corner, read at the slew on the pin. Delay cells go in
# front of each branch root one at a time, while the next one brings the
# worse corner nearer.
proc spine_offsets {column} {
  set offsets {}
  foreach corner $::timing_corners {
    set scene func_$corner
    set pin [get_pins [[dict get $::slices $column] getName]/core_clk]
    set slew [get_property $pin slew_max_rise]
    set latency [block_clock_latency [dict get $::hard_blocks aec_slice $corner] core_clk $slew]
    set slice_registers [expr {[clock_arrival $pin $scene] + $latency}]
    set spine [mean_pin_arrival [sta_pins [dict get $::spine_clocks $column]] $scene]
    lappend offsets [expr {$spine - $slice_registers}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
}

for {set column 0} {$column < 4} {incr column} {
  set root [lindex $spine_roots $column]
  set root_pin [get_pins "[$root getName]/[[[cell_input $root] getMTerm] getName]"]
  set first [spine_offsets $column]
  set offsets $first
  set steps {0 0}
  set count 0
  while {$count == 0 || [worst_offset [lmap value $offsets step $steps {expr {$value + $step}}]] < [worst_offset $offsets]} {
    delay_pins $root_pin clk_spine_delay_$column 1
    incr count
    estimate_parasitics -placement
    set next [spine_offsets $column]
    set steps [lmap value $offsets new $next {expr {$new - $value}}]
    set offsets $next
  }
  set_dont_touch [get_cells [$root getName]]
  lappend lines [format "column %d: spine stages %s ps from the slice registers, %d delay cells of %s ps, %s ps after" \
    $column [lmap value $first {format %.1f $value}] $count [lmap value $steps {format %.1f $value}] \
    [lmap value $offsets {format %.1f $value}]]
}

# WEST COLUMN LEAD
# The west column leads the spine stages by no more than a set time at the
# slow corner. Every path from the west column into the spine needs hold
# cells for the whole lead, and the lead also pulls the mean arrival, from
# which the port budgets count, away from the stream port registers. Delay
# cells go at the root of the west tree, and the routed layout is set again
# on extracted wires.
set all_pins [top_register_clock_pins core_clk]
set spine_pins [sta_pins [concat {*}[dict values $spine_clocks]]]
set west_pins [concat $gated_pins $free_pins]
set lead [expr {[mean_pin_arrival $spine_pins func_slow] - [mean_pin_arrival $west_pins func_slow]}]
set count [expr {int(round(($lead - $west_lead) / $delay_cell_ps))}]
if {$count > 0} {
  delay_pins [sta_pins [branch_loads $west_net]] clk_west_delay $count
  estimate_parasitics -placement
}
set new_lead [expr {[mean_pin_arrival $spine_pins func_slow] - [mean_pin_arrival $west_pins func_slow]}]
lappend lines [format "west column: %.1f ps ahead of the spine stages, %d delay cells at the root, %.1f ps after" \
  $lead [expr {max($count, 0)}] $new_lead]

# OTHER CLOCKS
# In shift the tester drives all three clocks in phase, so cfg_clk and tck
# meet the west column's mean, to keep hold cells off the shift paths that
# cross between them
set west_mean [mean_pin_arrival $west_pins func_slow]
foreach clock {cfg_clk tck} {
  set pins [top_register_clock_pins $clock]
  set before [mean_pin_arrival $pins func_slow]
  set count [expr {int(round(($west_mean - $before) / $delay_cell_ps))}]
  if {$count > 0} {
    delay_pins [sta_pins [branch_loads [port_net $clock]]] clk_${clock}_delay $count
    estimate_parasitics -placement
  }
  lappend lines [format "%s: registers at %.1f ps, %d delay cells at the root, %.1f ps after" \
    $clock $before [expr {max($count, 0)}] [mean_pin_arrival $pins func_slow]]
}

# PORT REGISTERS
# The stream budgets count from the mean arrival of all core_clk registers,
# which the spine stages pull behind the west column, and sign-off holds
# every register on a port path to that mean. Each group of stream port
# registers that shares a leaf net and sits too far ahead of it gets delay
# cells.
set port_pins [port_register_pins core_clk $audio_inputs $audio_outputs]
set before [mean_pin_arrival $port_pins func_slow]
set added [delay_early_groups $port_pins $all_pins func_slow $port_register_tolerance clk_port_delay]
estimate_parasitics -placement
lappend lines [format "port registers: %d of %d core_clk registers from %.1f to %.1f ps with %d delay cells, mean %.1f ps" \
  [llength $port_pins] [llength $all_pins] $before [mean_pin_arrival $port_pins func_slow] $added \
  [mean_pin_arrival $all_pins func_slow]]

# SCAN ORDER
# The chains were stitched by place, and a hop between two branches of the
# tree in the wrong direction needs hold cells in shift. The core_clk run of
# each chain is laid again from its latest branch to its earliest, so that
# every hop hands its bit to a register clocked no later, give or take the
# width of a band.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [order_scan_run "scan_in\[$chain\]" core_clk func_fast $scan_order_band \
    [[lindex $segment_lockups $chain] findITerm D]]
  lappend lines "scan chain $chain: $count core_clk flops laid again by clock arrival"
}

# SCAN LOCKUPS
# Each segment's last lockup latch joins the leaf clock net of the flop that
# now launches into it (through any buffers on the chain) and moves next to
# that flop, which the reorder may have taken from far off. Latch 3 stood
# far from its leaf and saw 1.7 ns of clock slew (run 09).
foreach latch $segment_lockups {
  set flop [chain_driver [[$latch findITerm D] getNet]]
  set clock_net [[$flop findITerm CLK] getNet]
  [$latch findITerm CLK] connect $clock_net
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  lappend lines "[$latch getName]: clocked with [$flop getName] on [$clock_net getName]"
}
write_report $stage_dir/branches.rpt $lines
detailed_placement

# SCAN ENABLE
# scan_en reaches every scan flop, so it gets a buffer tree of its own
set_max_fanout $scan_enable_fanout [get_ports $scan_enable]
estimate_parasitics -placement
repair_design

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_mode_constraints $timing_modes
estimate_parasitics -placement
report_timing_scenes $stage_dir/before_repair $scenes
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_fenced_loads
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew > $stage_dir/skew.rpt
report_placed $stage_dir $scan_chains
report_timing_scenes $stage_dir $scenes
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
