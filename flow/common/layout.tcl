proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc master_area {master} {
  if {![string match "*dbMaster*" $master]} {
    set master [[ord::get_db] findMaster $master]
  }
  set units [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Areas in um2: cells in rows (taps apart), taps, and blocks
proc area_by_kind {} {
  set areas {cells 0.0 taps 0.0 blocks 0.0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set areas blocks [expr {[dict get $areas blocks] + [master_area $master]}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict set areas taps [expr {[dict get $areas taps] + [master_area $master]}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + [master_area $master]}]
    }
  }
  return $areas
}

proc scan_swap_growth {swap_map} {
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [kit_cell_parts [[$inst getMaster] getName]]
    if {[llength $parts] == 2 && [dict exists $swap_map [lindex $parts 0]]} {
      set scan_master "[dict get $swap_map [lindex $parts 0]]_[lindex $parts 1]"
      set growth [expr {$growth + [master_area $scan_master] - [master_area [$inst getMaster]]}]
    }
  }
  return $growth
}

proc macro_signal_inputs {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr count
    }
  }
  return $count
}

# Core height and width for a die of the given aspect, with rows and sites whole
proc core_size {core_area aspect margin} {
  global row_height site_width
  set side_term [expr {2.0 * ($aspect - 1) * $margin}]
  set height [expr {(-$side_term + sqrt($side_term * $side_term + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set rows [expr {round($height / $row_height)}]
  set height [expr {$rows * $row_height}]
  set width [expr {$aspect * ($height + 2 * $margin) - 2 * $margin}]
  set sites [expr {round($width / $site_width)}]
  return [list [expr {$sites * $site_width}] $height]
}

# PINS

# Bits of a port, which is named without its index
proc port_bits {port} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Each group gets a stretch of the edge in proportion to its pin count, in
# the order given. Spread, each pin of a group also gets an equal slot of
# the stretch in bit order, instead of the placer packing the group at one
# end of it.
proc constrain_pin_groups {groups edge from to {spread 0}} {
  set total 0
  set group_pins {}
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set bits [port_bits $pattern]
      if {[llength $bits] == 0} {
        error "pin group $group: no port matches $pattern"
      }
      lappend pins {*}$bits
    }
    dict set group_pins $group $pins
    incr total [llength $pins]
  }
  set start $from
  foreach {group patterns} $groups {
    set pins [dict get $group_pins $group]
    set end [expr {$start + ($to - $from) * [llength $pins] / $total}]
    if {$spread} {
      set slot [expr {($end - $start) / [llength $pins]}]
      set slot_start $start
      foreach pin $pins {
        set slot_end [expr {$slot_start + $slot}]
        set_io_pin_constraint -pin_names [list $pin] -region $edge:[format %.3f $slot_start]-[format %.3f $slot_end]
        set slot_start $slot_end
      }
    } else {
      set_io_pin_constraint -pin_names $pins -region $edge:[format %.3f $start]-[format %.3f $end]
      set_io_pin_constraint -pin_names $pins -group -order
    }
    set start $end
  }
}

# A buffer between every port that switches and the logic behind it. Ports
# that meet only buffers or inverters already have one.
proc buffer_bare_ports {buffer_master skip} {
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip} {
      continue
    }
    set direction [$bterm getIoType]
    set bare 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net
      lappend buffered [$bterm getName]
    }
  }
  return $buffered
}

# SLICES

proc tied_value {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIEHI* $master]} {
          return 1
        }
        if {[string match TIELO* $master]} {
          return 0
        }
      }
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
}

# Slices are told apart by their tied slice_id pins, not by instance names
proc slices_by_id {master_name} {
  set slices {}
  foreach inst [instances_of $master_name] {
    set id 0
    for {set bit 2} {$bit >= 0} {incr bit -1} {
      set id [expr {2 * $id + [tied_value [$inst findITerm "slice_id\[$bit\]"]]}]
    }
    if {[dict exists $slices $id]} {
      error "slices [$inst getName] and [[dict get $slices $id] getName] share slice_id $id"
    }
    dict set slices $id $inst
  }
  return $slices
}

# UNITS

# Cells grouped by the instance of the top's unit that holds them
proc cells_by_unit {} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^\\?([^.\\]+)\\?\.} [$inst getName] -> unit]} {
      dict lappend units $unit $inst
    }
  }
  return $units
}

# Unnamed logic cells next to a group of registers that touch nothing but
# those registers, other unnamed cells and the given slices. Nets wider than
# the limit (scan enable, resets) are left out of the test.
proc adjoining_logic {registers slices limit} {
  set members {}
  foreach inst [concat $registers $slices] {
    dict set members [$inst getName] 1
  }
  set candidates {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $limit} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![string match *.* [$cell getName]] && ![[$cell getMaster] isBlock]} {
          dict set candidates [$cell getName] $cell
        }
      }
    }
  }
  set adjoining {}
  dict for {name cell} $candidates {
    set alone 1
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $limit} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set alone 0
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[string match *.* $other_name] && ![dict exists $members $other_name]} {
          set alone 0
        }
        if {[[[$other getInst] getMaster] isBlock] && ![dict exists $members $other_name]} {
          set alone 0
        }
      }
    }
    if {$alone} {
      lappend adjoining $cell
    }
  }
  return $adjoining
}

proc fence {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: %s holds %d cells in %.1f x %.1f um" $name [llength $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Repair buffers join no group, so an exclusive fence keeps them out even
# where it has room, and they crowd its edges. A buffer or inverter near a
# fence whose loads all sit in it joins that fence's group, down a chain of
# them. Repeaters further out stay where they are: pulled in, a chain of
# them left long wires that missed setup by 52 ps (run 12).
proc join_fenced_loads {{reach 15.0}} {
  set block [ord::get_db_block]
  if {[llength [$block getRegions]] == 0} {
    return 0
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set groups {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set group [[$iterm getInst] getGroup]
          dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
        }
      }
      if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
        set group [lindex [dict values $groups] 0]
        lassign [$inst getLocation] x y
        set near 0
        foreach box [[$group getRegion] getBoundaries] {
          set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
          set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
          if {max($dx, $dy) <= [dbu $reach]} {
            set near 1
          }
        }
        if {!$near} {
          continue
        }
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "layout: $joined repair buffers joined the fences of their loads"
  return $joined
}
