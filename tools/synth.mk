FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_RTL := $(wildcard rtl/*.sv)

.PHONY: synth-slice synth-top synth-slice-lanes

synth-slice: build/aec_slice/synth/aec_slice.v
synth-top: build/aec_top/synth/aec_top.v

# $(1) top module, $(2) output folder, $(3) hardened blocks left as black boxes, $(4) parameter overrides
define synthesize
	rm -rf $(2)
	mkdir -p $(2)
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_BLACKBOX="$(3)" SYNTH_PARAMETERS="$(4)" \
	  SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(2)/run.json tools/synth.tcl 2>&1 | tee $(2)/synth.log
	cp constraints/$(1)/*.sdc $(2)/
endef

build/aec_slice/synth/aec_slice.v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/aec_slice/*.sdc)
	$(call synthesize,aec_slice,build/aec_slice/synth,,)

build/aec_top/synth/aec_top.v: tools/synth.tcl $(SYNTH_RTL) $(wildcard constraints/aec_top/*.sdc)
	$(call synthesize,aec_top,build/aec_top/synth,aec_slice,)

# Trial count of the slice at another LANES (make synth-slice-lanes LANES=4), beside the real netlist
synth-slice-lanes:
	test -n "$(LANES)"
	$(call synthesize,aec_slice,build/synth/aec_slice_lanes$(LANES),,LANES=$(LANES))
