set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}

# LIBRARIES
# LVT comes first: its time unit (ps) holds for the run, and its flops are the only ones left free below
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# The thin xp and x1p cells stay out as in the layout flow, and scan flops come only from the layout's scan swap.
# DFFHQx4 and DFFLQx4 have no scan twin. Sequential cells of the other flavors are barred so that every flop is LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off and equivalence pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach block $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $block
}
read_rtl -top $top {*}$rtl_options [lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff constraints/$top/func.sdc

# An enable that is always on would let synthesis drop its gate, so the kit's gates are held as written
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_memories > $out/memories.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_self_check
