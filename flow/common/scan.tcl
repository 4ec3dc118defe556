proc kit_cell_parts {master_name} {
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return [list $base $suffix]
  }
  return {}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return [$bterm getNet]
}

# SCAN SWAP

# Registers keep their names and fences, so the netlist stays comparable
# with synthesis.
proc scan_swap_flops {swap_map scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set left_out {}
  foreach register [get_cells [all_registers -edge_triggered -cells]] {
    set inst [$block findInst [get_full_name $register]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set parts [kit_cell_parts [[$inst getMaster] getName]]
    set base [lindex $parts 0]
    if {![dict exists $swap_map $base]} {
      lappend left_out "[$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    set scan_master [$db findMaster "[dict get $swap_map $base]_[lindex $parts 1]"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, [llength $left_out] left out"
  foreach entry $left_out {
    puts "scan: left out $entry"
  }
  return $swapped
}

# SCAN CELLS

proc scan_flops {domains} {
  set block [ord::get_db_block]
  set flops {}
  set seen {}
  foreach clock $domains {
    foreach edge {fall rise} {
      foreach register [get_cells [all_registers -edge_triggered -cells -${edge}_clock [get_clocks $clock]]] {
        set inst [$block findInst [get_full_name $register]]
        if {[$inst findITerm SI] eq "NULL" || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend flops [list $inst $clock $edge $x $y]
      }
    }
  }
  set unclocked 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $seen [$inst getName]]} {
      incr unclocked
    }
  }
  if {$unclocked > 0} {
    error "scan: $unclocked scan flops are reached by none of the clocks $domains"
  }
  return $flops
}

# Serpentine over columns of the given width, west to east
proc scan_path_order {flops band_um} {
  set band [expr {round($band_um * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst clock edge x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# SCAN STITCH

proc scan_net_of {term} {
  if {[$term getNet] ne "NULL"} {
    return [$term getNet]
  }
  set block [ord::get_db_block]
  set name "scan_net_[incr ::scan_net_count]"
  while {[$block findNet $name] ne "NULL"} {
    set name "scan_net_[incr ::scan_net_count]"
  }
  set net [odb::dbNet_create $block $name]
  $term connect $net
  return $net
}

# A tie cell whose output lost its last load is removed
proc drop_loose_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Source is an output pin or an input port, sink an input pin or an output port
proc scan_link {source sink} {
  if {[string match "*dbBTerm*" $sink]} {
    # An old driver that served only this port (a tie or a buffer) goes
    set net [$sink getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && $iterm ne $source} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        if {[$old_driver findITerm CLK] eq "NULL" && ![[$old_driver getMaster] isBlock]} {
          set drives_more 0
          foreach other [$old_driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set drives_more 1
            }
          }
          if {!$drives_more} {
            odb::dbInst_destroy $old_driver
          }
        }
      }
    }
    set source_net [$source getNet]
    if {$source_net eq $net} {
      return
    }
    if {$source_net ne "NULL"} {
      $source disconnect
      drop_loose_driver $source_net
    }
    $source connect $net
    return
  }
  set net [scan_net_of $source]
  set old_net [$sink getNet]
  if {$old_net eq $net} {
    return
  }
  if {$old_net ne "NULL"} {
    $sink disconnect
    drop_loose_driver $old_net
  }
  $sink connect $net
}

proc add_lockup {cell clock_net near_flop name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation [[$near_flop getBBox] xMin] [[$near_flop getBBox] yMin]
  $latch setPlacementStatus PLACED
  return $latch
}

# Elements run from the chain input to its end. A clock change gets a lockup
# latch on the clock of the launching flop.
proc stitch_chain {chain source flops lockup_cell} {
  set count 0
  set previous ""
  foreach flop $flops {
    lassign $flop inst clock
    if {$previous ne "" && $previous ne $clock} {
      set latch [add_lockup $lockup_cell [port_net [clock_port $previous]] $last_inst \
        "scan_lockup_${chain}_[incr count]"]
      scan_link $source [$latch findITerm D]
      set source [$latch findITerm Q]
    }
    scan_link $source [$inst findITerm SI]
    set source [$inst findITerm QN]
    set previous $clock
    set last_inst $inst
  }
  return [list $source $previous $last_inst]
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# Repair may put buffers and inverters into a chain, so the walk passes through them
proc scan_next_element {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $inst [[$inst findITerm QN] getNet]]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list $inst [[$inst findITerm Q] getNet]]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc scan_chain_cells {input_port} {
  set cells {}
  set net [port_net $input_port]
  while {$net ne "NULL"} {
    set next [scan_next_element $net]
    if {$next eq ""} {
      break
    }
    lassign $next inst net
    lappend cells $inst
  }
  return $cells
}

proc scan_chain_length {input_port} {
  set length 0
  foreach inst [scan_chain_cells $input_port] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr length
    }
  }
  return $length
}
