set file $::env(HANDOFF_FILE)
set library_name $::env(HANDOFF_LIBRARY)
set cell_name $::env(HANDOFF_CELL)
set failures 0

proc judge {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

puts "reading $file"
read_liberty $file

# LIBRARY AND CELL
set libraries [lmap library [get_libs *] {get_name $library}]
judge [expr {$libraries eq [list $library_name]}] "library: $libraries, expected $library_name"
set cell [get_lib_cells -quiet $library_name/$cell_name]
judge [expr {[llength $cell] == 1}] "cell $cell_name in $library_name"
if {[llength $cell] != 1} {
  puts "checked $file: cell missing"
  exit 1
}

# PINS
# The model's bit pins must be the abstract's signal pins, no more and no fewer
set pins {}
foreach port [get_lib_pins $library_name/$cell_name/*] {
  if {![$port is_bus] && ![$port is_bundle]} {
    lappend pins [get_name $port]
  }
}
set pins [lsort $pins]
set handle [open $::env(HANDOFF_PINS)]
set expected [lsort [split [string trim [read $handle]] \n]]
close $handle
set missing [lmap pin $expected {expr {$pin in $pins ? [continue] : $pin}}]
set extra [lmap pin $pins {expr {$pin in $expected ? [continue] : $pin}}]
judge [expr {[llength $missing] == 0}] "pins of the abstract missing from the model: [llength $missing] [lrange $missing 0 9]"
judge [expr {[llength $extra] == 0}] "model pins not in the abstract: [llength $extra] [lrange $extra 0 9]"

# ARCS
set roles {}
set checked_pins {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr roles $role
  if {$role in {setup hold}} {
    dict lappend checked_pins $role [get_name [$arc_set to]]
  }
}
puts "arcs: $roles"
foreach role {setup hold {Reg Clk to Q}} {
  judge [expr {[dict exists $roles $role] && [dict get $roles $role] > 0}] "arcs of role '$role'"
}

# SCAN ARCS
# The view constraints leave the test straps free, so every scan input and
# the scan enable carry setup and hold checks
set scan_pins [lsearch -all -inline -regexp $pins {^(scan_in(\[\d+\])?|scan_en)$}]
judge [expr {[llength $scan_pins] > 1}] "scan pins: $scan_pins"
foreach role {setup hold} {
  set found [expr {[dict exists $checked_pins $role] ? [dict get $checked_pins $role] : {}}]
  set unchecked [lmap pin $scan_pins {expr {$pin in $found ? [continue] : $pin}}]
  judge [expr {[llength $unchecked] == 0}] "$role checks on every scan pin, missing on: $unchecked"
}

puts "checked $file: $failures failures"
exit [expr {$failures > 0}]
