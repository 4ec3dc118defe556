# SETTINGS
set net_name [expr {[info exists ::env(NET)] ? $::env(NET) : "VDD"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/aec_top/final/aec_top.def"}]
set top_power [expr {[info exists ::env(POWER)] ? $::env(POWER) : "build/signoff/aec_top/power/instances.tsv"}]
set slice_record [expr {[info exists ::env(RECORD)] ? $::env(RECORD) : "runs/signoff.csv"}]
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/aec_top.power.toml"}]
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : ""}]
set out $::env(OUT)
set volts 0.7
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $def_file build/aec_slice/views/aec_slice.lef $top_power $slice_record $sources_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_lef build/aec_slice/views/aec_slice.lef
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

# RESISTANCE
# The kit's values, with the layers named in SCALE multiplied by its factor
source scripts/kit_resistance.tcl
foreach {layer factor} $scale {
  set layer_object [$tech findLayer $layer]
  $layer_object setResistance [expr {[$layer_object getResistance] * $factor}]
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# LOADS
# Top cells at their sign-off power; each slice as one instance at its own
# run's power, which the solver draws from its pins as the sign-off check does
set handle [open $top_power]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $total > 0.0 && ![[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $total
  }
}
close $handle
set handle [open $slice_record]
set record [read $handle]
close $handle
if {![regexp {(?n)^aec_slice,power_mw,([0-9.eE+-]+)$} $record -> slice_mw]} {
  fail "$slice_record gives no power_mw of aec_slice"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$slice_mw * 1e-3}]
  }
}

# SOURCES
# Each bump feed point as a 1.6 um square on its strap
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set handle [open $sources_file]
set feeds 0
foreach line [split [read $handle] \n] {
  if {![regexp "^sources\\.$net_name = \\\[(.*)\\\]\$" $line -> body]} {
    continue
  }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    set cx [expr {round($x * 1000)}]
    set cy [expr {round($y * 1000)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - 800}] [expr {$cy - 800}] [expr {$cx + 800}] [expr {$cy + 800}]
    incr feeds
  }
}
close $handle
if {$feeds == 0} {
  fail "$sources_file gives no feed point for $net_name"
}
$bpin setPlacementStatus FIRM

# DROP AT EACH SLICE
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
set handle [open $out/$net_name.voltage.csv]
gets $handle
set result [open $out/$net_name.slices.txt w]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  if {[regexp {^u_slice[0-7]$} $inst]} {
    set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
    puts $result [format "%s %.6f" $inst [expr {$drop * 1e3}]]
  }
}
close $result
close $handle
puts "ir_split: $net_name done"
exit 0
