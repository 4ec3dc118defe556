# The top's timing views for the chip. A view serves every mode, so it
# carries the arcs of every mode: the test straps stay free and the scan
# ports keep their arcs. The chip's own constraints then select the mode.
# This file lies apart from constraints/aec_top, whose files are inputs of
# every layout stage of the top.
set timing_mode view
source [file join [file dirname [info script]] common.sdc]

# The shared constraints know only the four modes, so the view takes back the
# straps' case analysis and the scan exceptions of the functional modes
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
unset_path_exceptions -through [get_pins u_slice*/scan_in*]
unset_path_exceptions -through [get_pins u_slice*/scan_out*]
