# SETTINGS
set net_name [expr {[info exists ::env(NET)] ? $::env(NET) : "VDD"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/ir_top"}]
set limit_pct 1.6
set volts 0.7
file mkdir $out

# An input that is missing or unreadable fails as "input", so that the bad
# case passes only on the drop figure itself
proc fail {message {item input}} {
  puts "FAIL $item: $message"
  puts "ir_top_spread: $::net_name FAILED"
  exit 1
}

# INPUTS
set platform $::env(FLOW_HOME)/platforms/asap7
set top_def [expr {[info exists ::env(TOP_DEF)] ? $::env(TOP_DEF) : "build/aec_top/final/aec_top.def"}]
set top_power [expr {[info exists ::env(TOP_POWER)] ? $::env(TOP_POWER) : "build/signoff/aec_top/power/instances.tsv"}]
set slice_record runs/signoff.csv
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/aec_top.power.toml"}]
foreach file [list $top_def build/aec_slice/views/aec_slice.lef $top_power $slice_record $sources_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_lef build/aec_slice/views/aec_slice.lef

# The load cell carries one supply pin on M6. It is read as a LEF before the
# design, so that the timer knows it as a cell.
set load_lef $out/aec_ir_load.lef
set handle [open $load_lef w]
puts $handle "VERSION 5.8 ;"
foreach {supply use} {VDD POWER VSS GROUND} {
  puts $handle "MACRO aec_ir_load_$supply\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.27 ;"
  puts $handle "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.054 0.27 ;\n    END\n  END $supply"
  puts $handle "END aec_ir_load_$supply"
}
puts $handle "END LIBRARY"
close $handle
read_lef $load_lef
read_def $top_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]

source scripts/kit_resistance.tcl
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# TOP CELLS
# At the power of the top's sign-off BIST run, as the sign-off check takes them
set handle [open $top_power]
gets $handle
set top_watts 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $total == 0.0} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $total
  set top_watts [expr {$top_watts + $total}]
}
close $handle

# SLICES
# The sign-off drop check draws a hardened block's whole current from one
# node on each of its supply pins, all at the block's centre, which for a
# 59 mA slice is no picture of the chip. Each slice's power from its own
# sign-off run goes instead on load cells, one at each via between a top M7
# strap and the slice's M6 pins of this net, with its pin on that via's M6
# footprint.
set handle [open $slice_record]
set record [read $handle]
close $handle
if {![regexp {(?n)^aec_slice,power_mw,([0-9.eE+-]+)$} $record -> slice_mw]} {
  fail "$slice_record gives no power_mw of aec_slice"
}
set load [[ord::get_db] findMaster aec_ir_load_$net_name]

set slice_watts 0.0
set loads 0
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  set box [$slice getBBox]
  set points {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend points $x $y
      }
    }
  }
  set count [expr {[llength $points] / 2}]
  if {$count == 0} {
    fail "no M6 via of $net_name over [$slice getName]"
  }
  set each [expr {$slice_mw * 1e-3 / $count}]
  foreach {x y} $points {
    set cell [odb::dbInst_create $block $load aec_ir_load_[incr loads]]
    $cell setLocation [expr {$x - 27}] [expr {$y - 135}]
    $cell setPlacementStatus FIRM
    [$cell findITerm $net_name] connect $net
    psm::set_inst_power $cell [sta::cmd_scene] $each
  }
  set slice_watts [expr {$slice_watts + $slice_mw * 1e-3}]
  puts [format "NOTE %s: %.1f mW over %d vias" [$slice getName] $slice_mw $count]
}

# SOURCES
# The net's own pins become plain wires, and the bump feed points its only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set port [lindex [$net getBTerms] 0]
set bpin [odb::dbBPin_create $port]
set handle [open $sources_file]
set feeds 0
set feed_points {}
foreach line [split [read $handle] \n] {
  if {![regexp "^sources\\.$net_name = \\\[(.*)\\\]\$" $line -> body]} {
    continue
  }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    set cx [expr {round($x * 1000)}]
    set cy [expr {round($y * 1000)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - 100}] [expr {$cy - 100}] [expr {$cx + 100}] [expr {$cy + 100}]
    lappend feed_points $x $y
    incr feeds
  }
}
close $handle
if {$feeds == 0} {
  fail "$sources_file gives no feed point for $net_name"
}
$bpin setPlacementStatus FIRM
puts [format "NOTE inputs: top cells %.1f mW, slices %.1f mW, %d load cells, %d feed points" \
  [expr {$top_watts * 1e3}] [expr {$slice_watts * 1e3}] $loads $feeds]

# DROP
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
set nodes {}
set handle [open $out/$net_name.voltage.csv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  if {![string is double -strict $voltage]} {
    fail "unparsed line in $out/$net_name.voltage.csv: $line"
  }
  lappend nodes [list [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}] $x $y $inst]
}
close $handle
if {[llength $nodes] == 0} {
  fail "$out/$net_name.voltage.csv has no node"
}
set nodes [lsort -real -decreasing -index 0 $nodes]
lassign [lindex $nodes 0] worst x y inst
set worst_at "$inst ($x, $y)"

# MAP
# Worst nodes with the distance to the nearest feed point, then the worst
# drop in each 50 x 25 um tile, north row first
set bin_x 50.0
set bin_y 25.0
set handle [open $out/$net_name.map.txt w]
puts $handle "worst nodes of $net_name (mV, x um, y um, nearest feed point um)"
foreach node [lrange $nodes 0 19] {
  lassign $node drop x y inst
  set nearest ""
  foreach {feed_x feed_y} $feed_points {
    set distance [expr {hypot($x - $feed_x, $y - $feed_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  puts $handle [format "%7.2f %9.2f %8.2f %7.1f  %s" [expr {$drop * 1e3}] $x $y $nearest $inst]
}
set columns 0
set rows 0
foreach node $nodes {
  lassign $node drop x y
  set key [expr {int($x / $bin_x)}],[expr {int($y / $bin_y)}]
  if {![info exists tile($key)] || $drop > $tile($key)} {
    set tile($key) $drop
  }
  set columns [expr {max($columns, int($x / $bin_x) + 1)}]
  set rows [expr {max($rows, int($y / $bin_y) + 1)}]
}
puts $handle "\nworst drop (mV) in each [format %g $bin_x] x [format %g $bin_y] um tile, by tile origin (um)"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set text [format "%5.0f" [expr {$row * $bin_y}]]
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists tile($column,$row)]} {
      append text [format " %4.1f" [expr {$tile($column,$row) * 1e3}]]
    } else {
      append text "    ."
    }
  }
  puts $handle $text
}
set text "     "
for {set column 0} {$column < $columns} {incr column} {
  append text [format " %4.0f" [expr {$column * $bin_x}]]
}
puts $handle $text
close $handle

set pct [expr {100.0 * $worst / $volts}]
set figure [format "%s %.3f%% (%.1f mV) at %s, limit %.1f%%" $net_name $pct [expr {$worst * 1e3}] $worst_at $limit_pct]
if {$pct > $limit_pct} {
  puts "FAIL drop: $figure"
  puts "ir_top_spread: $net_name FAILED"
  exit 1
}
puts "PASS drop: $figure"
puts "ir_top_spread: $net_name passed"
exit 0
