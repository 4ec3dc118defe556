set check_name check_gates
source scripts/check_common.tcl

set corner [setting CORNER slow]
set mode [setting MODE func]

# LAYOUT AND TIMING
# One corner and one mode a session
set def_file [read_layout]
read_kit_liberty $corner
read_block_views $corner
set ::clock_tree_built 1
read_sdc [require_file constraints constraints/$level/$mode.sdc]
set_propagated_clock [all_clocks]
read_spef [require_file parasitics [stage_file spef]]
puts "check_gates: $level, $mode mode at $corner, $def_file"

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The unit that holds a gate: the leading unit instances of its name, less
# generate scopes, the wrapper and the cell
proc unit_of {name} {
  set parts {}
  foreach part [split $name .] {
    if {![string match u_* $part] || [string match u_gate* $part] || $part eq "u_icg"} {
      break
    }
    lappend parts $part
  }
  if {[llength $parts] == 0} {
    return slice
  }
  return [join $parts .]
}

# GATES
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  fail gates "no clock gate in the layout"
  finish
}

# Registers behind each gate, through the tree's buffers and inverters
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set per_unit {}
set after_gate {}
set bare 0
foreach gate $gates {
  set name [$gate getName]
  dict incr per_unit [unit_of $name]
  set sinks [gate_sinks $gate]
  if {[llength $sinks] == 0} {
    fail tree "$name clocks nothing"
    continue
  }
  set gate_arrival [late_arrival [get_pins $name/CLK]]
  foreach sink $sinks {
    set pin [get_pins -quiet $sink]
    if {$pin eq ""} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne "" && $gate_arrival ne ""} {
      lappend after_gate [expr {$arrival - $gate_arrival}]
    }
  }
}
set units {}
dict for {unit count} $per_unit {
  lappend units "$unit $count"
}
pass gates "[llength $gates] clock gates ([join $units {, }])"
if {[llength $after_gate] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$after_gate] / double([llength $after_gate])}]
  pass tree [format "%d register and gate clock pins behind the gates, %.1f to %.1f ps after their gate's clock pin, mean %.1f ps" \
    [llength $after_gate] [tcl::mathfunc::min {*}$after_gate] [tcl::mathfunc::max {*}$after_gate] $mean]
}

# TEST ENABLE
# Every gate must open on scan_en, through buffers and an even number of
# inverters, or the chains behind it stop in shift
proc scan_enable_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {$inversions % 2 == 0} {
        return [$bterm getName]
      }
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

set off_scan {}
foreach gate $gates {
  if {[scan_enable_source [$gate findITerm SE]] ne $scan_enable} {
    lappend off_scan [$gate getName]
  }
}
if {[llength $off_scan] > 0} {
  fail scan "[llength $off_scan] gates do not open on $scan_enable: [lrange $off_scan 0 4]"
} else {
  pass scan "every gate's test enable is on $scan_enable"
}

# ENABLE TIMING
# Setup is judged at the slow corner and hold at the fast one. An enable pin
# without a timed path is an enable that nothing checks.
set enable_pins {}
foreach gate $gates {
  lappend enable_pins [get_pins [$gate getName]/ENA]
}
set check [dict get {slow max fast min} $corner]
set check_name_text [dict get {max setup min hold} $check]
set untimed {}
set worst ""
set worst_pin ""
set failing 0
foreach pin $enable_pins {
  set paths [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend untimed [get_full_name $pin]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || abs($slack) > 1e6} {
    lappend untimed [get_full_name $pin]
    continue
  }
  if {$slack < 0} {
    incr failing
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {[llength $untimed] > 0} {
  fail enable "[llength $untimed] gate enables have no timed $check_name_text path: [lrange $untimed 0 4]"
}
if {$worst ne ""} {
  set figure [format "%s at %s in %s: worst %.1f ps at %s" $check_name_text $corner $mode $worst $worst_pin]
  if {$failing > 0} {
    fail enable "$failing enables miss, $figure"
  } else {
    pass enable $figure
  }
}
report_checks -to $enable_pins -path_delay $check -digits 1 -format full_clock_expanded

finish
