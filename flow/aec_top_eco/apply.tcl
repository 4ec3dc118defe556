source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
source flow/common/route.tcl

set start_db [setting AEC_ECO_START build/aec_top/final/aec_top.odb]
set patch_file [setting AEC_ECO_PATCH build/aec_top_eco/patch/patch.tsv]
set stage_dir $build_dir/route
file mkdir $stage_dir

# DESIGN
# The released top's routed database, as make rebuilds it from the frozen
# scripts. Nothing in it moves: the new cells go into free sites.
set scenes [load_routed_stage $start_db]
set_routing_rules
set block [ord::get_db_block]
report_timing_scenes $stage_dir/start $scenes

# Cells that drove nothing before the patch are left alone by the sweep
proc idle_cells {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$outputs > 0 && $loads == 0} {
      dict set idle [$inst getName] $inst
    }
  }
  return $idle
}

set idle_before [idle_cells]
set places [start_eco]

# PATCH
set handle [open $patch_file]
set lines [split [string trim [read $handle]] \n]
close $handle

set touched {}
set added {}
foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name x y
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: cannot add $name ($master_name)"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    driver {
      lassign $fields - net_name old_driver
      set net [$block findNet $net_name]
      lassign [split $old_driver /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {$net eq "NULL" || [$iterm getNet] ne $net} {
        error "eco: $old_driver does not drive $net_name"
      }
      $iterm disconnect
      dict set touched $net_name $net
    }
    connect {
      lassign $fields - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no $inst_name or no $net_name"
      }
      set iterm [$inst findITerm $pin_name]
      set old [$iterm getNet]
      if {$old ne $net} {
        if {$old ne "NULL"} {
          $iterm disconnect
          dict set touched [$old getName] $old
        }
        $iterm connect $net
      }
      dict set touched $net_name $net
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}

# DEAD LOGIC
# A gate whose loads all moved to the patch goes, and then whatever fed only it
set removed {}
while 1 {
  set dead {}
  dict for {name inst} [idle_cells] {
    if {![dict exists $idle_before $name]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}

# Nets left without a pin are dropped
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

global_connect
puts "eco: [llength $added] cells added, [llength $removed] removed: [join $removed {, }]"

# PLACEMENT
# Only the new cells move, into the nearest free sites
legalize_around $places
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s at %.3f %.3f" [$inst getName] [microns $x] [microns $y]]
}
estimate_parasitics -placement

# HOLD ON THE NEW REGISTERS
# The copies take the other domain's synchronized reset. Only shift mode
# times that path, with all three clocks in phase, and the frozen flow never
# saw it. A delay cell goes in front of a new register whose input holds by
# less than the aim, which lies above the frozen top's worst hold at the fast
# corner.
set hold_aim [setting AEC_ECO_HOLD_AIM 10.0]
set hold_cells {}
foreach inst $added {
  if {[$inst findITerm D] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/D]
  while {[get_property $pin slack_min] < $hold_aim && [llength $hold_cells] < 4} {
    set name eco_hold_[llength $hold_cells]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
    lappend hold_cells [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
  }
}
if {[llength $hold_cells]} {
  lappend added {*}$hold_cells
  legalize_around $places
  estimate_parasitics -placement
}
puts "eco: [llength $hold_cells] delay cells on the inputs of new registers"
report_timing_scenes $stage_dir/placed $scenes

# ROUTE
# Every net that changed a pin loses its wires, and the router lays them again
fill_rows
foreach net [nets_touched_since $places] {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $stage_dir/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
route_detailed $stage_dir/drc_eco.rpt
check_antennas -report_file $stage_dir/antenna_eco.rpt

set handle [open $stage_dir/cells_added.txt w]
foreach inst $added {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $stage_dir/cells_removed.txt w]
puts $handle [join $removed \n]
close $handle
write_layout $stage_dir
