# SDC NAMES THAT MATCH NOTHING
# The timer only warns when a constraint names an object that does not exist,
# so the layout stage logs are searched for those warnings.

SDC_NAME_WARNING := WARNING STA-[0-9]+\] .* not found|no valid objects specified

.PHONY: check-sdc-names check-sdc-names-bad

check-sdc-names: place-slice
	@! grep -hE '$(SDC_NAME_WARNING)' build/aec_slice/floorplan/stage.log build/aec_slice/place/stage.log \
	  || { echo "check-sdc-names: a constraint matches nothing"; exit 1; }
	@echo "check-sdc-names: every constraint of the slice's layout stages matches"

# A one-flop design whose SDC names a port it lacks must fail the same search
check-sdc-names-bad:
	@mkdir -p build/sdc_names_bad
	gatesyn --top sdc_names_bad --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	  --same-polarity -o build/sdc_names_bad/netlist.v tests/cases/sdc_names_bad/design.v > build/sdc_names_bad/synth.log 2>&1
	printf '%s\n' \
	  'read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef' \
	  'read_lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef' \
	  'read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib' \
	  'read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz' \
	  'read_liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz' \
	  'read_verilog build/sdc_names_bad/netlist.v' 'link_design sdc_names_bad' \
	  'read_sdc tests/cases/sdc_names_bad/bad.sdc' > build/sdc_names_bad/run.tcl
	laypnr -exit -no_splash build/sdc_names_bad/run.tcl > build/sdc_names_bad/stage.log 2>&1
	@grep -qE '$(SDC_NAME_WARNING)' build/sdc_names_bad/stage.log \
	  || { echo "check-sdc-names-bad: the planted name was not reported"; exit 1; }
	@echo "check-sdc-names-bad: the planted name is reported, as expected"
