proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc kit_liberty_files {corner} {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $::vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*
      # SIMPLE RVT FF ships in two releases, and the older one matches the other groups
      lappend files [lindex [lsort [glob $pattern]] 0]
    }
  }
  foreach cell $::macro_cells {
    lappend files $::platform_dir/lib/NLDM/$cell.lib
  }
  return $files
}

proc read_kit_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach cell $::macro_cells {
    read_lef $::platform_dir/lef/$cell.lef
  }
}

proc read_kit_liberty {corner} {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

proc read_block_views {corner} {
  foreach block [dict keys $::hard_blocks] {
    read_liberty [dict get $::hard_blocks $block $corner]
  }
}

# The database carries its LEFs, so a later stage reads only the timing views
proc load_stage {db_file corner} {
  read_db $db_file
  read_kit_liberty $corner
  read_block_views $corner
}

# From the clock tree on, each stage times every mode given at every corner
# given, one scene for each pair, so that repairs see shift paths as well
proc corner_liberty_files {corner} {
  set files [kit_liberty_files $corner]
  foreach block [dict keys $::hard_blocks] {
    lappend files [dict get $::hard_blocks $block $corner]
  }
  return $files
}

proc load_stage_scenes {db_file modes corners} {
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty $file
    }
  }
  read_db $db_file
  read_mode_constraints $modes
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_liberty_files $corner]
    }
  }
}

# Behind a built tree (::clock_tree_built) the clocks are propagated and the
# port budgets count from the mean clock arrival, so the clock stage reads the
# constraints again once the tree stands
proc read_mode_constraints {modes} {
  foreach mode $modes {
    read_sdc -mode $mode [file dirname $::sdc_file]/$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

proc timing_scenes {modes corners} {
  set scenes {}
  foreach mode $modes {
    foreach corner $corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}
