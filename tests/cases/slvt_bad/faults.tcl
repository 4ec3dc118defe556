# EVERY THIRD CELL ON ITS SLVT TWIN
set index 0
foreach inst [logic_instances] {
  if {[incr index] % 3 == 0 && [regexp {^(.*)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
}
