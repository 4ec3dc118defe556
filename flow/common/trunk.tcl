# CLOCK CELLS BY HAND

# A cell that lands in a fence joins the fence's group, so that legalisation
# keeps it where it was put
proc place_clock_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set row_y [expr {[microns [[$block getCoreArea] yMin]] + floor(($y - [microns [[$block getCoreArea] yMin]]) / $::row_height) * $::row_height}]
  set site_x [snap_down $x [microns [[$block getCoreArea] xMin]] $::site_width]
  $inst setLocation [dbu $site_x] [dbu $row_y]
  $inst setPlacementStatus PLACED
  join_fence $inst
  return $inst
}

proc join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# A new clock net from the cell's output to the given pins, which leave their old net
proc drive_clock_net {driver net_name loads} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [cell_output $driver] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Repeaters spaced evenly from one point to another along a line, the last
# one at the end point. Returns the net that the last one drives. A net must
# not share its name with an instance: a SPEF reader then takes the net's
# nodes for the instance's pins and leaves the net without its wires.
proc clock_repeaters {name master net from_x to_x y count} {
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$from_x + ($to_x - $from_x) * $i / double($count)}]
    set inst [place_clock_cell ${name}_$i $master $x $y]
    [cell_input $inst] connect $net
    set net [drive_clock_net $inst ${name}_${i}_net {}]
  }
  return $net
}

# ARRIVALS BY CORNER

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival at a pin in a scene, midway between early and late; empty
# where the scene has none
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean clock arrival over a list of pins
proc mean_pin_arrival {pins scene} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrival at [llength $pins] pins in $scene"
  }
  return [mean_of $arrivals]
}

# STA pins of the given iterms
proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# BLOCK CLOCK LATENCY

# The block's own tree from its clock pin to its registers, midway between
# the model's min and max clock tree paths, read from the tables at the slew
# given
proc block_clock_latency {lib_file pin_name slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {match name axis} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]+)"\)} $text] {
    dict set templates $name [split $axis ,]
  }
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set latencies {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$lib_file gives no $kind for $pin_name"
    }
    lappend latencies [table_value [dict get $templates $template] [split $values ,] $slew]
  }
  return [mean_of $latencies]
}

proc table_value {axis values x} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# REGISTER GROUPS

# Clock pins of the level's own registers on a clock, without clock gates and blocks
proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers that capture from the given input ports or
# launch to the given output ports, as sign-off finds its port registers
proc port_register_pins {clock inputs outputs} {
  set registers {}
  set ports {}
  foreach name $inputs {
    lappend ports {*}[port_bits $name]
  }
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set ports {}
  foreach name $outputs {
    lappend ports {*}[port_bits $name]
  }
  foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
    if {![catch {get_cells -of_objects $pin} cell]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach pin [top_register_clock_pins $clock] {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pins_by_net {pins} {
  set groups {}
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

proc branch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# WEST COLUMN LEAD
# Mean clock arrival of the spine stages less that of the west column's
# registers, at the slow corner
proc west_column_lead {} {
  set spine_pins {}
  set west_pins {}
  foreach pin [top_register_clock_pins core_clk] {
    if {[regexp $::spine_unit_pattern [lindex [split [get_full_name [get_cells -of_objects $pin]] .] 0]]} {
      lappend spine_pins $pin
    } else {
      lappend west_pins $pin
    }
  }
  return [expr {[mean_pin_arrival $spine_pins func_slow] - [mean_pin_arrival $west_pins func_slow]}]
}

# The roots of the west tree, cfg_clk and tck get the same cells, so that
# the three stay together for shift
proc delay_west_roots {name count} {
  foreach net [list [[ord::get_db_block] findNet clk_west] [port_net cfg_clk] [port_net tck]] {
    set loads [branch_loads $net]
    set cells [lmap iterm $loads {get_cells [[$iterm getInst] getName]}]
    foreach cell $cells {
      unset_dont_touch $cell
    }
    delay_pins [sta_pins $loads] $name $count
    foreach cell $cells {
      set_dont_touch $cell
    }
  }
}

# Delay cells in front of pins that share a net, one after another. A group
# of registers gets the stronger cell, which keeps its clock edges sharp.
proc delay_pins {pins name count} {
  set cell [expr {[llength $pins] > 4 ? $::group_delay_cell : $::delay_cell}]
  for {set i 0} {$i < $count} {incr i} {
    set delay [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net]
    join_fence [[ord::get_db_block] findInst [get_full_name $delay]]
    set_dont_touch $delay
  }
}

# SCAN ORDER BY CLOCK

# The run of a chain's scan flops on one clock is laid again so that every
# flop hands its bit to one clocked no later. Groups that share a leaf net
# are sorted into bands of arrival, from the latest band to the earliest,
# and keep their placed order within a band, so that the chain does not
# cross the die once for each group. Buffers left without a load on the old
# scan nets are removed.
proc order_scan_run {input_port clock scene band after_run} {
  set block [ord::get_db_block]
  set on_clock {}
  foreach pin [top_register_clock_pins $clock] {
    dict set on_clock [get_full_name [get_cells -of_objects $pin]] [get_nets -of_objects $pin]
  }
  set run {}
  set source ""
  foreach inst [scan_chain_cells $input_port] {
    set name [get_full_name [get_cells [$inst getName]]]
    if {[dict exists $on_clock $name] && [$inst findITerm SI] ne "NULL"} {
      lappend run $inst
    } elseif {[llength $run] == 0} {
      set source [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
    }
  }
  if {[llength $run] == 0} {
    return 0
  }
  set groups {}
  foreach inst $run {
    dict lappend groups [get_full_name [dict get $on_clock [get_full_name [get_cells [$inst getName]]]]] $inst
  }
  set keyed {}
  dict for {net insts} $groups {
    set pins [lmap inst $insts {get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"}]
    lappend keyed [list [expr {int(floor([mean_pin_arrival $pins $scene] / $band))}] $insts]
  }
  if {$source eq ""} {
    set source [$block findBTerm $input_port]
  }
  foreach entry [lsort -integer -decreasing -index 0 $keyed] {
    foreach inst [lindex $entry 1] {
      scan_link $source [$inst findITerm SI]
      set source [$inst findITerm QN]
    }
  }
  scan_link $source $after_run
  remove_unloaded_buffers
  return [llength $run]
}

# The register that drives a scan net, through any buffers and inverters
proc chain_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "chain_driver: [$net getName] has no driving cell"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "chain_driver: [$net getName] is driven by [$driver getName], neither a register nor a buffer"
    }
    set net [[cell_input $driver] getNet]
  }
}

proc remove_unloaded_buffers {} {
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[cell_output $inst] getNet]
      if {$net eq "NULL" || ([llength [branch_loads $net]] == 0 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
}

# Groups of the given pins that share a leaf net and sit further ahead of
# the mean of all pins than the tolerance get delay cells to come near it,
# rounded down, since a group that ends late cannot be mended. Late groups
# are left as they are. Returns the number of cells.
proc delay_early_groups {pins all_pins scene tolerance name} {
  set mean [mean_pin_arrival $all_pins $scene]
  set added 0
  dict for {net group} [pins_by_net $pins] {
    set lag [expr {$mean - [mean_pin_arrival $group $scene]}]
    if {$lag > $tolerance} {
      set step [expr {[llength $group] > 4 ? $::group_delay_cell_ps : $::delay_cell_ps}]
      set count [expr {int(floor($lag / $step))}]
      delay_pins $group $name $count
      incr added $count
    }
  }
  return $added
}
