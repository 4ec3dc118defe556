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
