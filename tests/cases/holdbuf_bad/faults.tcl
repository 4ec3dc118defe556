# HOLD REPAIR WITH EIGHT MORE DELAY CELLS ON EVERY INPUT
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set repaired {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend repaired $inst
  }
}
set added 0
foreach inst $repaired {
  for {set copy 1} {$copy <= 8} {incr copy} {
    odb::dbInst_create $block $master hold[expr {900000 + [incr added]}]
  }
}
