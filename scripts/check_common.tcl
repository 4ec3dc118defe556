source flow/common/libraries.tcl
set level [setting LEVEL aec_slice]
source flow/$level/setup.tcl
source flow/common/layout.tcl

set stage [setting STAGE final]
set failures 0

proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::failures
}

proc pass {item message} {
  puts "PASS $item: $message"
}

proc note {item message} {
  puts "NOTE $item: $message"
}

# A check that cannot read its inputs fails at once
proc require_file {item path} {
  if {![file exists $path]} {
    fail $item "$path is missing"
    finish
  }
  return $path
}

proc finish {} {
  if {$::failures > 0} {
    puts "$::check_name: $::level at $::stage FAILED ($::failures)"
    exit 1
  }
  puts "$::check_name: $::level at $::stage passed"
  exit 0
}

proc stage_file {suffix} {
  return $::build_dir/$::stage/$::design.$suffix
}

# The routed slice's own abstract when it exists, else the early one
proc slice_views {} {
  foreach {folder names} {
    build/aec_slice/views {slow SS typical TT fast FF}
    build/aec_slice/abstract {slow slow fast fast}
  } {
    if {[file exists $folder/aec_slice.lef]} {
      set views [dict create lef $folder/aec_slice.lef]
      dict for {corner name} $names {
        dict set views $corner $folder/aec_slice_$name.lib
      }
      return $views
    }
  }
  return {}
}

proc read_layout {} {
  set def_file [require_file inputs [stage_file def]]
  if {[dict size $::hard_blocks] > 0} {
    set views [slice_views]
    if {[dict size $views] == 0} {
      fail inputs "no abstract of aec_slice under build/aec_slice"
      finish
    }
    dict set ::hard_blocks aec_slice $views
  }
  read_kit_lefs
  foreach block [dict keys $::hard_blocks] {
    read_lef [dict get $::hard_blocks $block lef]
  }
  read_def $def_file
  if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
    note faults "planted from $::env(FAULTS)"
    source $::env(FAULTS)
  }
  return $def_file
}

# Standard cells that carry logic: no macro, block, tap, filler or decap
proc logic_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend found $inst
    }
  }
  return $found
}
