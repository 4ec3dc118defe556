# The router's update_netlist finds the gates that bring the routed top's
# registers, blocks and ports to the resynthesized RTL. On the scan-stitched
# database it also takes the scan flops back to the plain flops of synthesis,
# so the session is thrown away: only the gates that drive a new signal are
# kept, as a list of cells and connections that flow/aec_top_eco/apply.tcl
# makes on the untouched database with OpenROAD's own commands.
source flow/common/libraries.tcl
source flow/aec_top/setup.tcl
source flow/common/layout.tcl
source flow/common/route.tcl

set routed [setting AEC_ECO_START build/aec_top/final/aec_top.odb]
set new_netlist [setting AEC_ECO_NETLIST build/aec_top_eco/synth/aec_top.v]
set patch_dir [setting AEC_ECO_PATCH_DIR build/aec_top_eco/patch]
file mkdir $patch_dir

# DESIGN
load_routed_stage $routed
set block [ord::get_db_block]

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_key $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  return ""
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_drivers {}
foreach net [$block getNets] {
  dict set start_drivers [$net getName] [net_driver $net]
}

# NEW NETLIST
# Gate and net names of synthesis are numbered afresh in every run, so they
# are given a prefix: only registers, blocks and ports then pair by name.
set handle [open $new_netlist]
set text [read $handle]
close $handle
regsub -all {(^|[^A-Za-z0-9_$\\])_([0-9]+)_(?=[^A-Za-z0-9_$]|$)} $text {\1eco_\2_} text
set renamed $patch_dir/aec_top_renamed.v
set handle [open $renamed w]
puts -nonewline $handle $text
close $handle

update_netlist $renamed

# PATCH
# A new cell is one whose name the start had not. Its pins go to a net of the
# start when that net keeps its driver, else to a net of its own. Cells of
# the start that the new cells drive are moved onto those nets. Every other
# change of this session (the scan flops) is dropped.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}

set lines {}
set new_nets {}
set moves 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend lines [join [list cell [$inst getName] [[$inst getMaster] getName] $x $y] \t]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set driver [net_driver $net]
    set kept [expr {[dict exists $start_drivers $name] && [dict get $start_drivers $name] eq $driver}]
    if {!$kept && ![dict exists $new_nets $name]} {
      dict set new_nets $name 1
      if {[dict exists $start_drivers $name]} {
        lappend lines [join [list driver $name [dict get $start_drivers $name]] \t]
      } else {
        lappend lines [join [list net $name] \t]
      }
    }
    lappend lines [join [list connect [$inst getName] [[$iterm getMTerm] getName] $name] \t]
  }
}
foreach name [dict keys $new_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $start_cells [$load getName]]} {
      if {[dict get $start_cells [$load getName]] ne [[$load getMaster] getName]} {
        error "eco: [pin_key $iterm] moves onto $name on a cell whose kind changed"
      }
      lappend lines [join [list connect [$load getName] [[$iterm getMTerm] getName] $name] \t]
      incr moves
    }
  }
}

set handle [open $patch_dir/patch.tsv w]
puts $handle [join $lines \n]
close $handle
puts "eco: [llength $new_cells] new cells, [dict size $new_nets] new or redriven nets, $moves pins of start cells moved"
