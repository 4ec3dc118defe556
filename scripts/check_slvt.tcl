set check_name check_slvt
source scripts/check_common.tcl

set slvt_limit_pct 25.0

# LAYOUT
set def_file [read_layout]
puts "check_slvt: $level, $def_file"

# COUNT BY FLAVOR
set counts {R 0 L 0 SL 0 other 0}
set cells [logic_instances]
foreach inst $cells {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor] || ![dict exists $counts $flavor]} {
    set flavor other
  }
  dict incr counts $flavor
}
set total [llength $cells]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, other %d" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other]]

# VERDICT
if {$total == 0} {
  fail slvt "no standard cells in $def_file"
} elseif {[dict get $counts other] > 0} {
  fail slvt "[dict get $counts other] cells are of no known threshold flavor"
}
set share [expr {$total > 0 ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set figure [format "%.2f%% of %d cells are SLVT, limit %.0f%%" $share $total $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  fail slvt $figure
} else {
  pass slvt $figure
}
finish
