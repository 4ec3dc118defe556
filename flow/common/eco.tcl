proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Nets on a cell that is new, resized, moved or turned since the snapshot
proc nets_touched_since {places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Only new and resized cells move in legalisation
proc legalize_around {places} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc start_eco {} {
  set places [instance_places]
  remove_fillers
  global_route -start_incremental
  return $places
}

# The touched nets lose their wires, so that the incremental global route and
# the router lay them again
proc unroute_touched {places} {
  foreach net [nets_touched_since $places] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
