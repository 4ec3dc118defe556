set check_name size_classes
source scripts/check_common.tcl

set db_file [require_file inputs [setting SIZE_DB [stage_file odb]]]
set netlist_file [require_file inputs [setting SIZE_NETLIST $build_dir/synth/$design.v]]
set out_file [setting SIZE_OUT build/checks/size_[regsub {^aec_} $level {}]/classes.txt]

# CLASSES
# Each rule is a class, a pattern on the instance name, a pattern on the
# master and the origin (synthesized or added after synthesis). Every cell
# must match exactly one rule.
set rules {
  slices         {}                                          {}                 block
  taps           {}                                          {^TAPCELL_}        any
  fill           {}                                          {^(FILLER|DECAP)}  any
  tie            {}                                          {^TIE}             any
  clock_gates    {}                                          {^ICG}             any
  clock_trunk    {^clk_(trunk_.+|tap_[0-9]+|west_root|spine_root_[0-9]+)$} {^BUF} added
  clock_tree     {^clkbuf_}                                  {^BUF}             added
  clock_delay    {^clk_[a-z_]+_delay(_[0-9]+)?[0-9]*$}       {^BUF}             added
  scan_lockup    {^scan_lockup_[0-9]+_([0-9]+|slices)$}      {^DLL}             added
  hold           {^hold[0-9]+$}                              {^(BUF|HB|DLY)}    added
  port_buffer    {^port_buffer[0-9]+$}                       {^BUF}             added
  design_repair  {^(load_slew|max_length|wire)[0-9]+$}       {^(BUF|INV)}       added
  setup_repair   {^(rebuffer|split|gain|clone|remap)[0-9]+$} {}                 added
  synthesized    {}                                          {}                 synthesized
}
set route_classes {hold port_buffer design_repair setup_repair resized}
set route_names {band stream test config reset internal}

# SYNTHESIZED NETLIST
# Names are compared without escapes, since the database keeps the DEF's
# backslashes in front of brackets
set synthesized {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> master name] && ![string match module* $master]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $handle
set synthesized_cells [llength [lsearch -all -inline -not [dict values $synthesized] $slice_master]]

set swapped {}
foreach {plain scan} $scan_swap {
  dict set swapped $plain $scan
}

proc origin_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return block
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::synthesized $name]} {
    return synthesized
  }
  return added
}

proc classes_of {inst origin} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set found {}
  foreach {class name_pattern master_pattern wanted} $::rules {
    if {$wanted ne "any" && $wanted ne $origin} {
      continue
    }
    if {$name_pattern ne "" && ![regexp $name_pattern $name]} {
      continue
    }
    if {$master_pattern ne "" && ![regexp $master_pattern $master]} {
      continue
    }
    # Tie cells and clock gates come from synthesis as well, and are
    # counted in their own classes only
    if {$class eq "synthesized" && [regexp {^(TIE|ICG|TAPCELL_|FILLER|DECAP)} $master]} {
      continue
    }
    lappend found $class
  }
  return $found
}

# How a synthesized cell stands against its synthesized master. The
# floorplan's scan swap keeps the name and gives a register the scan flop of
# its size and flavor, which repair may change later.
proc change_of {inst} {
  set master [[$inst getMaster] getName]
  set before [dict get $::synthesized [string map {\\ {}} [$inst getName]]]
  if {$master eq $before} {
    return synthesized
  }
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $before -> base suffix] && [dict exists $::swapped $base]} {
    if {$master eq "[dict get $::swapped $base]_$suffix"} {
      return scan_flops
    }
    return scan_flops_resized
  }
  return resized
}

# LAYOUT
read_db $db_file
set block [ord::get_db_block]
set slices [instances_of $slice_master]
if {[llength $slices] == 0} {
  fail inputs "$db_file holds no $slice_master"
  finish
}
puts "size_classes: $level, $db_file, $netlist_file"

# FLOORPLAN REGIONS
# The west column lies west of the first slice, the spine between the two
# rows of slices, and the channels between the slices of a row. Cells above
# and below the rows lie in the edge margins.
set slice_boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slices_west [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 0}]]
set slices_east [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 2}]]
set middle [expr {([tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 1}]] + \
  [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]) / 2}]
set spine_bottom [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[lindex $box 3] <= $middle ? [lindex $box 3] : -1}}]]
set spine_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[lindex $box 1] >= $middle ? [lindex $box 1] : 1e12}}]]
set region_names {west_column spine channels edges}

proc region_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $::slices_west} {
    return west_column
  }
  if {$y > $::spine_bottom && $y < $::spine_top} {
    return spine
  }
  foreach box $::slice_boxes {
    lassign $box x_min y_min x_max y_max
    if {$y >= $y_min && $y <= $y_max && $x > $x_max && $x < $::slices_east} {
      return channels
    }
  }
  return edges
}

# ROUTES
# A repair cell belongs to the route that its buffer tree serves, found from
# the root that drives the tree and every pin that it reaches. A tree that
# touches the slices' band pins or the spine stages is on a band route, else
# one that touches a stream port is on a stream route. A tree is on a test
# route when its root is a test port or unit, or when it reaches test pins
# alone, since every register's output also feeds the next scan input.
proc unit_of {name} {
  if {[regexp {^\\?([^.\\]+)\\?\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc port_route {name} {
  switch -regexp -- $name {
    {^(mic_in|ref_in|ref_out|mic_out)_} { return stream }
    {^(scan_|test_mode|tck|tms|tdi|tdo|trst)} { return test }
    {^cfg_} { return config }
    {rst} { return reset }
  }
  return internal
}

proc pin_route {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    switch -regexp -- $pin {
      {^(smp_|res_)} { return band }
      {^(scan_|test_mode|bist_)} { return test }
      {^(ctl_|sts_)} { return config }
      {rst} { return reset }
    }
    return internal
  }
  if {$pin in {SI SE}} {
    return test
  }
  set name [$inst getName]
  if {[string match scan_lockup_* $name]} {
    return test
  }
  switch -regexp -- [unit_of $name] {
    {^u_spine_} { return band }
    {^(u_tap|u_bist_ctrl)$} { return test }
    {^(u_regfile|u_core_regs|u_config_handshake|u_clear_handshake)$} { return config }
    {_reset$} { return reset }
  }
  return internal
}

proc is_repeater {inst} {
  return [dict exists $::repeaters [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Routes of every pin that a net reaches, through repeaters
proc sink_routes {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[dict exists $::sink_memo $key]} {
    return [dict get $::sink_memo $key]
  }
  dict set ::sink_memo $key {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[sink_routes [output_net $inst]]
    } else {
      lappend found [pin_route $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [port_route [$bterm getName]]
    }
  }
  set found [lsort -unique $found]
  dict set ::sink_memo $key $found
  return $found
}

# Route of the cell or port that drives a net, through repeaters
proc root_route {net} {
  if {$net eq "NULL"} {
    return internal
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [port_route [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        return [root_route [input_net $inst]]
      }
      return [pin_route $iterm]
    }
  }
  return internal
}

proc route_of {root sinks} {
  set routes [concat [list $root] $sinks]
  foreach route {band stream} {
    if {$route in $routes} {
      return $route
    }
  }
  if {$root eq "test" || [lsort -unique $sinks] eq "test"} {
    return test
  }
  foreach route {config reset} {
    if {$route in $routes} {
      return $route
    }
  }
  return internal
}

# COUNT
set counts {}
set unknown {}
set ambiguous {}
set repeaters {}
set resized_cells {}
set route_cells {}
set kept 0
foreach inst [$block getInsts] {
  set origin [origin_of $inst]
  set found [classes_of $inst $origin]
  if {[llength $found] == 0} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  if {[llength $found] > 1} {
    lappend ambiguous "[$inst getName] ([[$inst getMaster] getName]: $found)"
    continue
  }
  set class [lindex $found 0]
  if {$class eq "synthesized"} {
    set class [change_of $inst]
  }
  if {$origin eq "synthesized"} {
    incr kept
  }
  dict incr counts "$class [expr {$class eq "slices" ? "rows" : [region_of $inst]}]"
  if {$class in {hold port_buffer design_repair setup_repair}} {
    dict set repeaters [$inst getName] $class
  }
  if {$class in $route_classes} {
    dict lappend route_cells $class $inst
  }
}

if {[llength $unknown] > 0} {
  fail classes "[llength $unknown] cells fit no class: [join [lrange $unknown 0 4] {, }]"
}
if {[llength $ambiguous] > 0} {
  fail classes "[llength $ambiguous] cells fit more than one class: [join [lrange $ambiguous 0 4] {, }]"
}
if {$failures > 0} {
  finish
}

# Repeaters are followed up to their root and down to their loads. A resized
# cell is its own root.
set sink_memo {}
set route_counts {}
dict for {class cells} $route_cells {
  foreach inst $cells {
    if {$class eq "resized"} {
      set root internal
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set root [pin_route $iterm]
        }
      }
    } else {
      set root [root_route [input_net $inst]]
    }
    dict incr route_counts "$class [route_of $root [sink_routes [output_net $inst]]]"
  }
}

# TREE SPANS
# Each repeater tree is measured from its root to its farthest loads, as the
# half perimeter of their box
proc tree_root_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
      return [tree_root_net [input_net [$iterm getInst]]]
    }
  }
  return $net
}

proc tree_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      lappend points {*}[tree_points [output_net $inst]]
    } elseif {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xMin] [$box yMin]]
  }
  return $points
}

set span_limits {50 200 400}
set span_names {under_50um 50_200um 200_400um over_400um}
set tree_spans {}
set span_counts {}
dict for {name unused} $repeaters {
  set inst [$block findInst $name]
  set root [tree_root_net [input_net $inst]]
  set key [$root getName]
  if {![dict exists $tree_spans $key]} {
    set points [tree_points $root]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set bucket [llength $span_limits]
    foreach limit [lreverse $span_limits] {
      if {$span < $limit} {
        set bucket [lsearch $span_limits $limit]
      }
    }
    dict set tree_spans $key [lindex $span_names $bucket]
    dict incr span_counts "trees [lindex $span_names $bucket]"
  }
  dict incr span_counts "[dict get $repeaters $name] [dict get $tree_spans $key]"
}

# REPORT
proc count {class {region *}} {
  set total 0
  dict for {key value} $::counts {
    if {[string match "$class $region" $key]} {
      incr total $value
    }
  }
  return $total
}

set class_order {
  synthesized scan_flops scan_flops_resized resized clock_gates tie clock_trunk clock_tree clock_delay
  hold port_buffer design_repair setup_repair scan_lockup slices taps fill
}
set logic_total 0
foreach class $class_order {
  if {$class ni {slices taps fill}} {
    incr logic_total [count $class]
  }
}

set lines {}
lappend lines "# Generated by scripts/size_classes.tcl from $db_file and $netlist_file"
lappend lines [format "%-18s %8s %8s %12s %8s %9s %8s" class cells share {*}$region_names]
foreach class $class_order {
  set total [count $class]
  set share [expr {$class in {slices taps fill} ? "-" : [format %.1f%% [expr {100.0 * $total / $logic_total}]]}]
  set regions [lmap region $region_names {count $class $region}]
  if {$class eq "slices"} {
    set regions {- - - -}
  }
  lappend lines [format "%-18s %8d %8s %12s %8s %9s %8s" $class $total $share {*}$regions]
}
lappend lines [format "%-18s %8d" logic_cells $logic_total]
lappend lines ""
lappend lines [format "%-18s %8s %8s %8s %8s %8s %8s" route {*}$route_names]
foreach class $route_classes {
  set values [lmap route $route_names {expr {[dict exists $route_counts "$class $route"] ? [dict get $route_counts "$class $route"] : 0}}]
  lappend lines [format "%-18s %8d %8d %8d %8d %8d %8d" $class {*}$values]
}
lappend lines ""
lappend lines [format "%-18s %10s %10s %10s %10s" {tree span} {*}$span_names]
foreach class {trees hold port_buffer design_repair setup_repair} {
  set values [lmap bucket $span_names {expr {[dict exists $span_counts "$class $bucket"] ? [dict get $span_counts "$class $bucket"] : 0}}]
  lappend lines [format "%-18s %10d %10d %10d %10d" $class {*}$values]
}
lappend lines ""
lappend lines "synthesized cells in the netlist: $synthesized_cells, still in the layout: $kept, removed: [expr {$synthesized_cells - $kept}]"

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

pass classes "$logic_total logic cells in [llength $class_order] classes, written to $out_file"
finish
