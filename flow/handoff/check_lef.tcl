set file $::env(HANDOFF_FILE)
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
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $file

# MACRO
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters [$master getName]
  }
}
judge [expr {$masters eq [list $cell_name]}] "macros: $masters, expected $cell_name"
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL" || $master eq ""} {
  puts "checked $file: macro missing"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
judge [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
judge [expr {$width > 0 && $height > 0}] "outline $width x $height um"

# PINS
set signals {}
set supplies {}
set bare {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type in {POWER GROUND}} {
    lappend supplies "[$term getName] $type"
  } else {
    lappend signals [$term getName]
  }
  set shapes 0
  foreach pin [$term getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  if {$shapes == 0} {
    lappend bare [$term getName]
  }
}
judge [expr {[llength $signals] > 0}] "signal pins: [llength $signals]"
judge [expr {[lsort $supplies] eq {{VDD POWER} {VSS GROUND}}}] "supply pins: $supplies"
judge [expr {[llength $bare] == 0}] "pins without shapes: $bare"
judge [expr {[llength [$master getObstructions]] > 0}] "obstructions: [llength [$master getObstructions]]"

# The timing models' check holds their pins against this list
set handle [open $::env(HANDOFF_PINS) w]
puts $handle [join [lsort $signals] \n]
close $handle

puts "checked $file: $failures failures"
exit [expr {$failures > 0}]
