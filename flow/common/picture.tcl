source flow/common/libraries.tcl
source flow/$::env(LEVEL)/setup.tcl

read_kit_lefs
foreach block [dict keys $hard_blocks] {
  read_lef [dict get $hard_blocks $block lef]
}
read_def $::env(DEF)

set options [list -display_option [list "Shape Types/Pin Names" false]]
foreach layer $picture_hidden_layers {
  lappend options -display_option [list Layers/$layer false]
}
if {[setting AREA ""] ne ""} {
  lappend options -area [setting AREA ""]
}
save_image -width [setting WIDTH $picture_width] {*}$options $::env(PNG)
