# MACRO CLOCK PINS

# Each macro's clock pin gets a buffer of its own just outside the keep-out,
# on the side that the pin faces. The buffer keeps the macro's clock net at
# its input, so it is an ordinary sink to the tree builder.
proc buffer_macro_clocks {cells pin_name buffer_master keepout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffers {}
  foreach cell $cells {
    foreach macro [instances_of $cell] {
      set pin [$macro findITerm $pin_name]
      set clock_net [$pin getNet]
      set name "clkbuf_[string map {. _} [$macro getName]]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      $pin disconnect
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $clock_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      $pin connect $net

      lassign [$pin getAvgXY] found pin_x pin_y
      set macro_box [$macro getBBox]
      if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
        set x [expr {[$macro_box xMin] - [dbu $keepout] - [$master getWidth]}]
      } else {
        set x [expr {[$macro_box xMax] + [dbu $keepout]}]
      }
      $buffer setLocation $x [expr {min($pin_y, [[$block getCoreArea] yMax] - [$master getHeight])}]
      $buffer setPlacementStatus PLACED
      lappend buffers [list $macro $buffer]
    }
  }
  return $buffers
}

# A register clock pin wired straight to a clock gate or a port has no tree,
# which the tree builder may leave on a small gated branch
proc buffer_bare_clock_nets {buffer_master} {
  set block [ord::get_db_block]
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver_master ""
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver_master [$master getName]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers > 0 && ![regexp {^(BUF|INV)} $driver_master]} {
      lappend bare [$net getName]
    }
  }
  foreach name $bare {
    insert_buffer -buffer_cell $buffer_master -net [get_nets $name] \
      -buffer_name clkbuf_bare -net_name clknet_bare
  }
  return $bare
}

# ARRIVALS

# Clock arrival at a pin, midway between early and late, in the scene given
proc pin_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc register_clock_arrivals {scene} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $::macro_cells} {
      continue
    }
    set arrival [pin_clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}
