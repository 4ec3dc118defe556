set check_name check_clocks
source scripts/check_common.tcl

set corner [setting CORNER slow]
set tap_match_limit_ps 20.0

# LAYOUT AND TIMING
# One corner a session, so that no corner's delays leak into the other
set def_file [read_layout]
read_kit_liberty $corner
read_block_views $corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set spef_file [stage_file spef]
if {[file exists $spef_file]} {
  read_spef $spef_file
  set wires "extracted parasitics"
} elseif {$stage eq "final"} {
  require_file parasitics $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from placement"
  note parasitics "the $stage stage has no extraction, so every figure is an estimate"
}
puts "check_clocks: $level at $corner, $def_file, $wires"

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# INSERTION DELAY AND SKEW
# Late arrivals of the rising edge at the registers that it triggers, derates
# included. Macros and hardened blocks are reported apart, since their pins
# are no register of this level. Registers on the falling edge (the TAP's tdo
# stage) are only counted.
proc is_block_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [[$inst getMaster] isBlock]
}

set clocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set register_arrivals {}
  set macro_pins {}
  set unclocked {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    set arrival [late_arrival $pin]
    if {[is_block_pin $pin]} {
      lappend macro_pins [list [get_full_name $pin] $arrival]
    } elseif {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend register_arrivals $arrival
    }
  }
  set falling 0
  foreach pin [all_registers -fall_clock $name -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    if {![is_block_pin $pin]} {
      incr falling
    }
  }
  if {$falling > 0} {
    note $name "$falling registers on the falling edge are left out of the figures"
  }
  if {[llength $unclocked] > 0} {
    fail $name "[llength $unclocked] register clock pins have no propagated arrival: [lrange $unclocked 0 4]"
  }
  if {[llength $register_arrivals] == 0} {
    fail $name "no register of this level is clocked by $name"
    continue
  }
  lassign [summary $register_arrivals] least mean most
  dict set register_mean $name $mean
  pass $name [format "%d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $register_arrivals] $least $most $mean [expr {$most - $least}]]
  foreach entry $macro_pins {
    lassign $entry pin arrival
    if {$arrival eq ""} {
      fail $name "$pin has no propagated arrival"
    } else {
      puts [format "  %-32s %7.1f ps, %+6.1f from the register mean" $pin $arrival [expr {$arrival - $mean}]]
    }
  }
}

# A register that no clock reaches is missing from every figure above
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached] > 0} {
  fail unclocked "[llength $unreached] registers are reached by no clock: [lrange $unreached 0 4]"
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# TRUNK TAPS
# Each tap feeds the clock pins of two facing slices. They must match at the
# slow corner, and the top's own registers should launch with the slices'
# registers, which sit the slice's own tree latency behind its pin.
if {$level eq "aec_top"} {
  set slice_arrivals {}
  dict for {id inst} [slices_by_id $slice_master] {
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      fail taps "slice $id ([$inst getName]) has no clock arrival"
      continue
    }
    puts [format "  slice %d %-10s core_clk at %7.1f ps" $id [$inst getName] $arrival]
    lappend slice_arrivals $arrival
  }
  if {[llength $slice_arrivals] == $slice_count} {
    lassign [summary $slice_arrivals] least mean most
    set spread [expr {$most - $least}]
    set figure [format "slice clock pins %.1f to %.1f ps, spread %.1f ps" $least $most $spread]
    if {$corner ne "slow"} {
      note taps "$figure (the match is judged at the slow corner)"
    } elseif {$spread > $tap_match_limit_ps} {
      fail taps "$figure, limit $tap_match_limit_ps ps"
    } else {
      pass taps "$figure, limit $tap_match_limit_ps ps"
    }

    # The model gives the tree latency as a table over the clock pin's slew,
    # whose first entry is taken
    set handle [open [dict get $hard_blocks aec_slice $corner]]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> slice_latency]} {
      set slice_registers [expr {$mean + $slice_latency}]
      note balance [format "top core_clk registers at %.1f ps, slice registers at %.1f ps (pin %.1f + model %.1f), %+.1f ps" \
        [dict get $register_mean core_clk] $slice_registers $mean $slice_latency \
        [expr {[dict get $register_mean core_clk] - $slice_registers}]]
    } else {
      fail balance "no clock tree latency in the slice's timing model"
    }
  }
}
finish
