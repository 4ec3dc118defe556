set check_name check_holdbuf
source scripts/check_common.tcl

set hold_limit_pct 10.0

# The repair names each buffer or delay cell it adds for hold hold<N>
set hold_name {^hold[0-9]+$}
set hold_masters {^(BUF|HB|DLY)}

# LAYOUT
if {$stage in {floorplan place}} {
  fail stage "hold repair runs from the clock tree on, so the $stage stage has nothing to measure"
  finish
}
set def_file [read_layout]
puts "check_holdbuf: $level, $def_file"

# AREAS
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_kinds {}
set strangers {}
foreach inst [logic_instances] {
  set master [$inst getMaster]
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_name [$inst getName]]} {
    if {![regexp $hold_masters [$master getName]]} {
      lappend strangers "[$inst getName] ([$master getName])"
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_kinds [$master getName]
  }
}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $hold_kinds] {
  puts [format "  %-24s %6d" $master $count]
}

# VERDICT
if {[llength $strangers] > 0} {
  fail naming "[llength $strangers] cells named like hold buffers are no buffers: [lrange $strangers 0 4]"
}
if {$cell_area <= 0.0} {
  fail holdbuf "no standard cells in $def_file"
  finish
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells, limit %.0f%%" \
  $hold_count $hold_area $share $cell_area $hold_limit_pct]
if {$share >= $hold_limit_pct} {
  fail holdbuf $figure
} else {
  pass holdbuf $figure
}
finish
