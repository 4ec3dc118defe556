source flow/common/libraries.tcl
set level [setting LEVEL aec_slice]
source flow/$level/setup.tcl
source flow/common/layout.tcl
source flow/common/scan.tcl

set def_file [setting DEF $build_dir/place/$level.def]
set stage [setting STAGE placed]
set failures 0

proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}

proc pass {check message} {
  puts "PASS $check: $message"
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# DESIGN
read_kit_lefs
foreach block [dict keys $hard_blocks] {
  read_lef [dict get $hard_blocks $block lef]
}
read_def $def_file
set block [ord::get_db_block]
if {[info exists ::env(FAULTS)]} {
  puts "check: faults from $::env(FAULTS)"
  source $::env(FAULTS)
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($aspect - $die_aspect) > 0.01 * $die_aspect} {
  fail outline [format "die is %.2f x %.2f um, %.3f:1 against %.0f:1" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $die_aspect]
} else {
  pass outline [format "%.2f x %.2f um, %.3f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
}

# UTILIZATION
# At placement the tree, repair and SRAM hold buffers are still to come, so
# the figure is projected with the growth that sized the core.
if {$level eq "aec_slice"} {
  set utilization_tolerance 2.0
  set areas [area_by_kind]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set placed [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas blocks]) / $core_area}]
  if {$stage eq "routed"} {
    set projected $placed
  } else {
    set sram_inputs 0
    foreach inst $blocks {
      incr sram_inputs [macro_signal_inputs $inst]
    }
    set hold_area [expr {$sram_inputs * $sram_hold_buffers * [master_area $hold_buffer_cell]}]
    set routed_cells [expr {[dict get $areas cells] * (1 + $repair_growth) + $hold_area}]
    set projected [expr {100.0 * ($routed_cells + [dict get $areas taps] + [dict get $areas blocks]) / $core_area}]
  }
  set target [expr {100.0 * $target_utilization}]
  set figures [format "%.1f%% placed, %.1f%% at the routed layout, target %.0f%%" $placed $projected $target]
  if {abs($projected - $target) > $utilization_tolerance} {
    fail utilization $figures
  } else {
    pass utilization $figures
  }
}

# MACROS
set keepout [expr {$level eq "aec_slice" ? $macro_keepout : $slice_keepout}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_faults 0
foreach inst $blocks {
  set box [box_um [$inst getBBox]]
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail macros "[$inst getName] is off the manufacturing grid"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    fail macros "[$inst getName] leaves the core"
    incr macro_faults
  }
  foreach other $blocks {
    if {$other ne $inst && [$inst getName] < [$other getName] && [overlaps $box [box_um [$other getBBox]]]} {
      fail macros "[$inst getName] overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  pass macros "[llength $blocks] placed, fixed, inside the core, apart"
}

# KEEP-OUTS
set intruders 0
foreach inst $blocks {
  set halo [grow [box_um [$inst getBBox]] [expr {$keepout - 0.01}]]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlaps [box_um [$cell getBBox]] $halo]} {
      if {$intruders < 5} {
        fail keepouts "[$cell getName] lies within $keepout um of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass keepouts "no cell within $keepout um of a macro"
} elseif {$intruders > 5} {
  fail keepouts "$intruders cells in all"
}

# ORIENTATION AND ARRANGEMENT
set arrangement_faults 0
if {$level eq "aec_slice"} {
  set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
  set coefficients {}
  foreach inst [instances_of $coefficient_macro] {
    lappend coefficients [list [lindex [box_um [$inst getBBox]] 0] $inst]
  }
  set coefficients [lsort -real -index 0 $coefficients]
  if {[llength $coefficients] != 6} {
    fail orientation "[llength $coefficients] coefficient macros, not 6"
    incr arrangement_faults
  }
  # A core grown past the macro height leaves the columns short of the spine
  # edge. That is a sizing matter, not a fault of the arrangement.
  set column_height [expr {[lindex [box_um [[lindex $coefficients 0 1] getBBox]] 3] - [lindex [box_um [[lindex $coefficients 0 1] getBBox]] 1]}]
  if {$column_height < 0.85 * ($core_y1 - $core_y0)} {
    puts [format "NOTE orientation: the coefficient columns fill %.0f%% of the core height" \
      [expr {100.0 * $column_height / ($core_y1 - $core_y0)}]]
  }
  set index 0
  foreach entry $coefficients {
    set inst [lindex $entry 1]
    set expected [expr {$index < 3 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail orientation "[$inst getName] is [$inst getOrient], the [expr {$index < 3 ? "west" : "east"}] group must be $expected so its pins face the centre"
      incr arrangement_faults
    }
    incr index
  }
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq $coefficient_macro} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set expected [expr {($x0 + $x1) / 2.0 < $centre_x ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail orientation "[$inst getName] is [$inst getOrient], its pins must face the centre channel ($expected)"
      incr arrangement_faults
    }
    if {$core_y1 - $y1 > 1.0} {
      fail orientation "[$inst getName] stands [format %.2f [expr {$core_y1 - $y1}]] um off the edge away from the spine"
      incr arrangement_faults
    }
  }
} else {
  set spine_y [expr {($core_y0 + $core_y1) / 2.0}]
  set rows {upper {} lower {}}
  foreach inst $blocks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 > $spine_y} {
      dict lappend rows upper [list $x0 $x1 $inst]
      set expected R0
    } else {
      dict lappend rows lower [list $x0 $x1 $inst]
      set expected MX
    }
    if {[$inst getOrient] ne $expected} {
      fail orientation "[$inst getName] is [$inst getOrient], its row needs $expected to face the spine"
      incr arrangement_faults
    }
  }
  foreach row {upper lower} {
    if {[llength [dict get $rows $row]] != 4} {
      fail orientation "the $row row holds [llength [dict get $rows $row]] slices, not 4"
      incr arrangement_faults
    }
  }
}
if {$arrangement_faults == 0} {
  pass orientation "every macro in its place and orientation"
}

# PLAIN CHANNELS
if {$level eq "aec_top"} {
  set channel_faults 0
  foreach row {upper lower} {
    set slices [lsort -real -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $slices]} {incr i} {
      lassign [lindex $slices [expr {$i - 1}]] west_x0 west_x1 west
      lassign [lindex $slices $i] east_x0 east_x1 east
      set width [expr {$east_x0 - $west_x1}]
      if {$width > $plain_channel_limit + 1e-6} {
        fail channels [format "%.2f um between %s and %s" $width [$west getName] [$east getName]]
        incr channel_faults
      }
      lassign [box_um [$west getBBox]] x0 y0 x1 y1
      set channel [list $west_x1 $y0 $east_x0 $y1]
      foreach cell $cells {
        if {[$cell isPlaced] && [overlaps [box_um [$cell getBBox]] $channel]} {
          fail channels "[$cell getName] lies in the channel between [$west getName] and [$east getName]"
          incr channel_faults
          break
        }
      }
    }
  }
  if {$channel_faults == 0} {
    pass channels "every channel between slices plain and at most $plain_channel_limit um"
  }
}

# PINS
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [box_um [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  if {abs($y0 - $die_y0) < 0.01} { return bottom }
  if {abs($y1 - $die_y1) < 0.01} { return top }
  if {abs($x0 - $die_x0) < 0.01} { return left }
  if {abs($x1 - $die_x1) < 0.01} { return right }
  return inside
}

proc pin_position {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}

# Groups must follow each other along the edge, bits in ascending order
proc check_group_order {groups edge} {
  set previous_end -1e9
  set previous ""
  set faults 0
  foreach {group ports} $groups {
    set positions {}
    foreach port $ports {
      set along {}
      foreach name [port_bits $port] {
        set bterm [[ord::get_db_block] findBTerm $name]
        lassign [pin_position $bterm] x y
        set coordinate [expr {$edge in {top bottom} ? $x : $y}]
        lappend along $coordinate
        lappend positions $coordinate
      }
      if {$along ne [lsort -real $along]} {
        fail pins "the bits of $port are out of order"
        incr faults
      }
    }
    if {[llength $positions] == 0} {
      continue
    }
    set start [tcl::mathfunc::min {*}$positions]
    if {$start < $previous_end} {
      fail pins "group $group starts before group $previous ends"
      incr faults
    }
    set previous_end [tcl::mathfunc::max {*}$positions]
    set previous $group
  }
  return $faults
}

set pin_faults 0
set top_layer_index [layer_index $top_routing_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  if {$level eq "aec_slice"} {
    set allowed [list $pin_edge]
  } else {
    set allowed left
    foreach {group ports} $stream_groups {
      foreach port $ports {
        if {$name in [port_bits $port]} {
          set allowed top
        }
      }
    }
  }
  if {$side ni $allowed} {
    fail pins "$name is on the $side edge, not $allowed"
    incr pin_faults
  }
  set layer [pin_layer $bterm]
  if {$layer eq "" || [layer_index $layer] > $top_layer_index} {
    fail pins "$name is on layer '$layer', above $top_routing_layer"
    incr pin_faults
  }
}
if {$level eq "aec_slice"} {
  incr pin_faults [check_group_order $pin_groups $pin_edge]
} else {
  incr pin_faults [check_group_order $stream_groups top]
  set spine_bottom [tcl::mathfunc::max {*}[lmap entry [dict get $rows lower] {lindex [box_um [[lindex $entry 2] getBBox]] 3}]]
  set spine_top [tcl::mathfunc::min {*}[lmap entry [dict get $rows upper] {lindex [box_um [[lindex $entry 2] getBBox]] 1}]]
  foreach name $spine_pins {
    lassign [pin_position [$block findBTerm $name]] x y
    if {$y < $spine_bottom || $y > $spine_top} {
      fail pins "$name enters at y = [format %.2f $y] um, outside the spine"
      incr pin_faults
    }
  }
}
if {$pin_faults == 0} {
  pass pins "every pin on its edge, groups in order, none above $top_routing_layer"
}

# PIN ORDER
# The neighbour lays out against the committed pin order, so every placed
# pin must keep the edge, layer, centre and index that the file gives
if {$level eq "aec_top"} {
  set order_file [setting PIN_ORDER doc/pin_order.csv]
  set edge_names {top north bottom south left west right east inside inside}
  set order_faults 0
  set placed {}
  set pins_by_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [dict get $edge_names [pin_side $bterm]]
    lassign [pin_position $bterm] x y
    set x [expr {$x - $die_x0}]
    set y [expr {$y - $die_y0}]
    dict set placed [$bterm getName] [list $edge [pin_layer $bterm] $x $y]
    dict lappend pins_by_edge $edge [list [$bterm getName] [expr {$edge in {north south} ? $x : $y}]]
  }
  dict for {edge entries} $pins_by_edge {
    set index 0
    foreach entry [lsort -real -index 1 [lsort -index 0 $entries]] {
      dict lappend placed [lindex $entry 0] $index
      incr index
    }
  }

  set listed {}
  if {[catch {open $order_file} handle]} {
    fail pin_order "cannot read $order_file"
    incr order_faults
  } else {
    set header ""
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      set fields [split $line ,]
      if {$header eq ""} {
        set header $fields
        if {$header ne {port direction edge layer x_um y_um index}} {
          fail pin_order "$order_file starts with the header '$line'"
          incr order_faults
          break
        }
        continue
      }
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]] \
          || ![string is double -strict [lindex $fields 5]] || ![string is integer -strict [lindex $fields 6]]} {
        fail pin_order "unreadable line in $order_file: $line"
        incr order_faults
        continue
      }
      dict set listed [lindex $fields 0] [lrange $fields 1 end]
    }
    close $handle
    if {$header eq ""} {
      fail pin_order "$order_file lists no pin"
      incr order_faults
    }
  }

  set differences {}
  dict for {name entry} $listed {
    if {![dict exists $placed $name]} {
      lappend differences "$name is in $order_file but not in the layout"
      continue
    }
    lassign $entry direction edge layer x y index
    lassign [dict get $placed $name] placed_edge placed_layer placed_x placed_y placed_index
    if {$edge ne $placed_edge || $layer ne $placed_layer || abs($x - $placed_x) > 0.0006 \
        || abs($y - $placed_y) > 0.0006 || $index != $placed_index} {
      lappend differences [format "%s is %s %s at (%.3f, %.3f) index %d, the file gives %s %s at (%.3f, %.3f) index %d" \
        $name $placed_edge $placed_layer $placed_x $placed_y $placed_index $edge $layer $x $y $index]
    }
  }
  dict for {name entry} $placed {
    if {![dict exists $listed $name]} {
      lappend differences "$name is placed but not in $order_file"
    }
  }
  foreach difference [lrange $differences 0 9] {
    fail pin_order $difference
  }
  if {[llength $differences] > 10} {
    fail pin_order "[llength $differences] differences in all"
  }
  incr order_faults [llength $differences]
  if {$order_faults == 0} {
    pass pin_order "[dict size $placed] pins as $order_file gives them"
  }
}

# LAYERS
set limits_file signoff/$level.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
set layer_faults 0
if {$top_routing_layer ne $limit_layer || [lindex [split $signal_layers -] 1] ne $limit_layer} {
  fail layers "the flow routes signals to [lindex [split $signal_layers -] 1], the specification's top layer is $limit_layer"
  incr layer_faults
}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set highest ""
foreach layer [dict keys $supply_layers] {
  if {$highest eq "" || [layer_index $layer] > [layer_index $highest]} {
    set highest $layer
  }
}
if {$highest ne $limit_supply_layer} {
  fail layers "the grid reaches $highest, the specification's supply layer is $limit_supply_layer"
  incr layer_faults
}
if {$level eq "aec_top"} {
  foreach layer {M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
      fail layers "the grid has no straps on $layer"
      incr layer_faults
    }
  }
}
if {$layer_faults == 0} {
  pass layers "signals to $limit_layer, grid on [lsort [dict keys $supply_layers]]"
}

# SUPPLY
set supply_faults 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail supply "$net_name has no pins"
    incr supply_faults
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
set supply_faults [expr {$supply_faults + $loose}]
if {$supply_faults == 0} {
  pass supply "$power_net and $ground_net have pins and reach every cell"
}

# SCAN CHAINS
# Buffers and inverters from repair are passed through
proc buffer_fanout {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc next_slice {net chain} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $::slice_ids [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        return [$iterm getInst]
      }
    }
    lappend pending {*}[buffer_fanout $net]
  }
  return ""
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    lappend pending {*}[buffer_fanout $net]
  }
  return 0
}

set scan_cells 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_cells
  }
}
set stitched 0
foreach inst $cells {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "NOTE chains: $scan_cells scan flops, not stitched yet"
} else {
  set slice_ids {}
  if {$level eq "aec_top"} {
    dict for {id inst} [slices_by_id $slice_master] {
      dict set slice_ids [$inst getName] $id
    }
  }
  set lengths {}
  set chain_faults 0
  set in_chains 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [scan_chain_cells "scan_in\[$chain\]"]
    set length 0
    foreach inst $elements {
      if {[$inst findITerm SI] ne "NULL"} {
        incr length
      }
    }
    incr in_chains $length
    lappend lengths $length
    set last [lindex $elements end]
    set output [expr {$last eq "" ? "NULL" : [[$last findITerm [expr {[$last findITerm Q] ne "NULL" ? "Q" : "QN"}]] getNet]}]
    if {$level eq "aec_slice"} {
      if {$last eq "" || ![string match DLL* [[$last getMaster] getName]]} {
        fail chains "chain $chain does not end on a lockup latch"
        incr chain_faults
      } elseif {![reaches_port $output "scan_out\[$chain\]"]} {
        fail chains "chain $chain does not reach scan_out\[$chain\]"
        incr chain_faults
      }
    } else {
      set ids {}
      set net $output
      while {[set slice [next_slice $net $chain]] ne ""} {
        lappend ids [dict get $slice_ids [$slice getName]]
        set net [[$slice findITerm "scan_out\[$chain\]"] getNet]
      }
      if {![reaches_port $net "scan_out\[$chain\]"]} {
        fail chains "chain $chain does not reach scan_out\[$chain\] after the slices"
        incr chain_faults
      }
      if {$ids ne $slice_chain_order} {
        fail chains "chain $chain runs through slices {$ids}, not {$slice_chain_order}"
        incr chain_faults
      }
    }
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  foreach length $lengths {
    if {abs($length - $mean) > $scan_balance * $mean} {
      fail chains "lengths {$lengths} stray more than [expr {round(100 * $scan_balance)}]% from their mean"
      incr chain_faults
      break
    }
  }
  if {$in_chains != $scan_cells} {
    fail chains "[expr {$scan_cells - $in_chains}] of $scan_cells scan flops are in no chain"
    incr chain_faults
  }
  if {$chain_faults == 0} {
    pass chains "$scan_chains chains of {$lengths} flops, all $scan_cells scan flops stitched"
  }
}

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
