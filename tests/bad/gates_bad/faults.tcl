# The first clock gate's enable is cut from its logic, so nothing times it,
# and the last one's test enable is taken off scan_en
set gate_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gate_cells $inst
  }
}
[[lindex $gate_cells 0] findITerm ENA] disconnect
[[lindex $gate_cells end] findITerm SE] disconnect
