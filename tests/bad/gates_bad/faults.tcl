# The first clock gate's enable is cut from its logic, so nothing times it
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    [$inst findITerm ENA] disconnect
    break
  }
}
