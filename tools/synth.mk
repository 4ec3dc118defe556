FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 4
SYNTH_RTL := $(wildcard rtl/*.sv)

.PHONY: synth-slice synth-top synth-top-eco synth-slice-lanes

synth-slice: build/aec_slice/synth/aec_slice.v
synth-top: build/aec_top/synth/aec_top.v
synth-top-eco: build/aec_top_eco/synth/aec_top.v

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

# The ECO's top from the patched RTL (mk/eco.mk). The script reads rtl/ and constraints/ from the
# folder it runs in, so it runs in the ECO's folder, where rtl/ is the patched copy.
ECO_SYNTH_DIR := build/aec_top_eco/synth

$(ECO_SYNTH_DIR)/aec_top.v: tools/synth.tcl build/eco/rtl/patched $(wildcard constraints/aec_top/*.sdc)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	ln -sfn $(ROOT)/constraints build/eco/constraints
	set -o pipefail; cd build/eco && FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=aec_top SYNTH_OUT=$(ROOT)/$(ECO_SYNTH_DIR) \
	  SYNTH_BLACKBOX=aec_slice SYNTH_PARAMETERS= SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn --run-record $(ROOT)/$(ECO_SYNTH_DIR)/run.json $(ROOT)/tools/synth.tcl 2>&1 | tee $(ROOT)/$(ECO_SYNTH_DIR)/synth.log
	cp constraints/aec_top/*.sdc $(ECO_SYNTH_DIR)/

# Trial count of the slice at another LANES (make synth-slice-lanes LANES=4), beside the real netlist
synth-slice-lanes:
	test -n "$(LANES)"
	$(call synthesize,aec_slice,build/synth/aec_slice_lanes$(LANES),,LANES=$(LANES))
