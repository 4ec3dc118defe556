# The slice's timing views for the top level. A view serves every mode of the
# top, so it carries the arcs of every mode: the test straps stay free and no
# mode exception applies. The top's own constraints then select the mode.
set timing_mode view
source [file join [file dirname [info script]] common.sdc]
