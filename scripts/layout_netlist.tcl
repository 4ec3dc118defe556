set check_name layout_netlist
source scripts/check_common.tcl

# A netlist of a stage that wrote none, for a preview of flat timing
set netlist_file [setting NETLIST_OUT build/checks/$level.$stage.v]
file mkdir [file dirname $netlist_file]
read_layout
write_verilog $netlist_file
puts "layout_netlist: $netlist_file from [stage_file def]"
