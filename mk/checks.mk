# PROJECT CHECKS

CHECKS_DIR := build/checks
SLICE_STAGE ?= final
TOP_STAGE ?= final
# The ECO's top runs the same checks from its own folders (make checks-eco)
TOP_BUILD ?= build/aec_top
TOP_SIGNOFF ?= build/signoff/aec_top
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3

KIT_MODELS := $(CHECKS_DIR)/models/asap7_cells.v
SRAM_MODELS := $(addprefix tb/models/,aec_sram_fault.sv fakeram_256x128.sv fakeram_256x64.sv fakeram7_128x64.sv fakeram7_256x32.sv)
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS)
SLICE_NETLIST = build/aec_slice/$(SLICE_STAGE)/aec_slice.v
TOP_NETLIST = $(TOP_BUILD)/$(TOP_STAGE)/aec_top.v

.PHONY: checks checks-bad check-slvt check-slvt-bad check-holdbuf check-holdbuf-bad check-clocks check-clocks-bad \
  check-flat-timing check-flat-timing-bad flat-timing-preview check-scan-shift check-scan-shift-bad \
  bist-svf check-bist-svf check-bist-svf-bad check-bist-netlist check-bist-netlist-bad check-xreset check-xreset-bad \
  check-shift-power check-shift-power-bad \
  bump-sources check-bump-sources check-bump-sources-bad check-ir-top check-ir-top-bad lint-checks \
  check-gates check-gates-bad scan-chain-file check-scan-chain-file check-scan-chain-file-bad check-scan-order-bad bench-latency-bad

checks: check-slvt check-holdbuf check-clocks check-gates check-gate-reset check-flat-timing check-scan-shift check-bist-svf check-bist-netlist check-xreset \
  check-shift-power check-bump-sources check-ir-top check-scan-chain-file check-pin-order

# The ECO's top, with the slice again beside it
.PHONY: checks-eco
checks-eco:
	$(MAKE) --no-print-directory checks TOP_BUILD=build/aec_top_eco TOP_SIGNOFF=build/signoff/aec_top_eco \
	  CHECKS_DIR=build/checks/eco

# The bad inputs again, with the ECO's top in place of release 1.2's
.PHONY: checks-bad-eco
checks-bad-eco:
	$(MAKE) --no-print-directory checks-bad TOP_BUILD=build/aec_top_eco TOP_SIGNOFF=build/signoff/aec_top_eco \
	  CHECKS_DIR=build/checks/eco

checks-bad: check-slvt-bad check-holdbuf-bad check-clocks-bad check-gates-bad check-gate-reset-bad held-registers-bad check-flat-timing-bad check-scan-shift-bad \
  check-bist-svf-bad check-bist-netlist-bad check-xreset-bad check-shift-power-bad check-bump-sources-bad check-ir-top-bad \
  check-scan-chain-file-bad check-scan-order-bad check-pin-order-bad bench-latency-bad xcheck-reset-rule-bad ir-split-bad

$(if $(check_layout),,$(error mk/checks.mk: no check_layout, tools/checks.mk names the layout tool))
$(if $(check_simulate),,$(error mk/checks.mk: no check_simulate, tools/checks.mk names the simulator))
$(if $(CHECK_UNMATCHED),,$(error mk/checks.mk: no CHECK_UNMATCHED, tools/checks.mk gives the form of a warning))

# A bad input must fail, and on each item that its case names
# Arguments: target, case folder, log.
define expect_failure
	@for item in $$(cat $(2)/expected_failures); do \
	  grep -q "^FAIL $$item:" $(3) || { echo "$(1): the bad input did not fail on $$item, log in $(3)"; exit 1; }; \
	done
	@echo "$(1): failed as expected on $$(tr '\n' ' ' < $(2)/expected_failures)"
endef

# LAYOUT CHECKS
# Runs one script at one level. A run passes only with exit 0 and the
# script's own closing line. Arguments: script, level, stage, environment,
# log name.
layout_check = ( log=$(CHECKS_DIR)/$(5).log; mkdir -p $$(dirname $$log); \
  LEVEL=$(2) STAGE=$(3) AEC_TOP_BUILD=$(TOP_BUILD) $(4) $(call check_layout,scripts/$(1).tcl) > $$log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|NOTE) ' $$log | sed 's/^/  /'; \
  if grep -E $(CHECK_UNMATCHED) $$log | sed 's/^/  /' | grep .; then status=1; fi; \
  if [ $$status -eq 0 ] && grep -q '^$(1): $(2) at $(3) passed$$' $$log; then \
    echo "$(1): $(2) at $(3) passed"; \
  else \
    grep -i -m 3 'error' $$log | sed 's/^/  /'; \
    echo "$(1): $(2) at $(3) FAILED, log in $$log"; exit 1; \
  fi )

check-slvt:
	@status=0; \
	$(call layout_check,check_slvt,aec_slice,$(SLICE_STAGE),,slvt.aec_slice) || status=1; \
	$(call layout_check,check_slvt,aec_top,$(TOP_STAGE),,slvt.aec_top) || status=1; \
	exit $$status

check-holdbuf:
	@status=0; \
	$(call layout_check,check_holdbuf,aec_slice,$(SLICE_STAGE),,holdbuf.aec_slice) || status=1; \
	$(call layout_check,check_holdbuf,aec_top,$(TOP_STAGE),,holdbuf.aec_top) || status=1; \
	exit $$status

# One corner a session
check-clocks:
	@status=0; \
	for corner in slow fast; do \
	  $(call layout_check,check_clocks,aec_slice,$(SLICE_STAGE),CORNER=$$corner,clocks.aec_slice.$$corner) || status=1; \
	  $(call layout_check,check_clocks,aec_top,$(TOP_STAGE),CORNER=$$corner,clocks.aec_top.$$corner) || status=1; \
	done; \
	exit $$status

# The slice's clock gates: enable setup at SS and hold at FF in every mode,
# one session each
GATE_MODES := func shift capture bist

check-gates:
	@status=0; \
	for mode in $(GATE_MODES); do \
	  for corner in slow fast; do \
	    $(call layout_check,check_gates,aec_slice,$(SLICE_STAGE),MODE=$$mode CORNER=$$corner,gates.$$mode.$$corner) || status=1; \
	  done; \
	done; \
	exit $$status

check-gates-bad:
	@if $(call layout_check,check_gates,aec_slice,$(SLICE_STAGE),FAULTS=tests/bad/gates_bad/faults.tcl,gates_bad); then \
	  echo "check-gates-bad: the bad input passed"; exit 1; \
	fi
	$(call expect_failure,check-gates-bad,tests/bad/gates_bad,$(CHECKS_DIR)/gates_bad.log)

check-slvt-bad check-holdbuf-bad check-clocks-bad: check-%-bad:
	@if $(call layout_check,check_$*,aec_slice,$(SLICE_STAGE),FAULTS=tests/cases/$*_bad/faults.tcl,$*_bad); then \
	  echo "check-$*-bad: the bad input passed"; exit 1; \
	fi
	$(call expect_failure,check-$*-bad,tests/cases/$*_bad,$(CHECKS_DIR)/$*_bad.log)

# FLAT TIMING
# Both levels routed and extracted, every mode at both corners, one session
# each. The routed netlists and parasitics are the defaults of the script.
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast
FLAT_DIR := $(CHECKS_DIR)/flat_timing

# Arguments: mode, corner, environment, log name, verdict expected (pass or preview)
flat_run = ( mkdir -p $(FLAT_DIR); log=$(FLAT_DIR)/$(4).log; reference=$(FLAT_DIR)/reference.$(4).txt; \
  MODE=$(1) CORNER=$(2) STAGE=$(TOP_STAGE) AEC_TOP_BUILD=$(TOP_BUILD) PORT_REFERENCE_OUT=$$reference \
    $(call check_layout,scripts/port_reference.tcl) > $(FLAT_DIR)/reference.$(4).log 2>&1 \
    || { tail -3 $(FLAT_DIR)/reference.$(4).log; echo "check_flat_timing: $(1) at $(2) FAILED, no port reference"; exit 1; }; \
  MODE=$(1) CORNER=$(2) STAGE=$(TOP_STAGE) AEC_TOP_BUILD=$(TOP_BUILD) PORT_REFERENCE=$$reference $(3) \
    TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_BUILD)/$(TOP_STAGE)/aec_top.spef \
    $(call check_layout,scripts/check_flat_timing.tcl) > $$log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) ' $$log | sed 's/^/  /'; \
  if grep -E $(CHECK_UNMATCHED) $$log | sed 's/^/  /' | grep .; then status=1; fi; \
  if [ "$(5)" = preview ] && [ $$status -eq 2 ]; then \
    echo "flat timing preview: $(1) at $(2) done, log in $$log"; \
  elif [ "$(5)" = pass ] && [ $$status -eq 0 ] && grep -q "^check_flat_timing: $(1) at $(2) passed\$$" $$log; then \
    echo "check_flat_timing: $(1) at $(2) passed"; \
  else \
    grep -i -m 3 'error' $$log | sed 's/^/  /'; \
    echo "check_flat_timing: $(1) at $(2) FAILED, log in $$log"; exit 1; \
  fi )

check-flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$$mode,$$corner,,$$mode.$$corner,pass) || status=1; \
	  done; \
	done; \
	exit $$status

# Until the top is routed, a preview times the top's netlist from an earlier
# stage on ideal top-level wires with the routed slices. It is no result.
PREVIEW_STAGE ?= cts
PREVIEW_NETLIST := $(FLAT_DIR)/aec_top.$(PREVIEW_STAGE).v

$(PREVIEW_NETLIST): $(TOP_BUILD)/$(PREVIEW_STAGE)/aec_top.def scripts/layout_netlist.tcl
	@mkdir -p $(FLAT_DIR)
	LEVEL=aec_top STAGE=$(PREVIEW_STAGE) NETLIST_OUT=$@ $(call check_layout,scripts/layout_netlist.tcl) \
	  > $(FLAT_DIR)/preview_netlist.log 2>&1 || { tail -5 $(FLAT_DIR)/preview_netlist.log; exit 1; }

flat-timing-preview: $(PREVIEW_NETLIST)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$$mode,$$corner,PREVIEW=1 TOP_NETLIST=$(PREVIEW_NETLIST),preview.$$mode.$$corner,preview) \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# Slice 5 three times slower than its netlist says, on the routed top. Setup
# at the fast corner passes without the fault, so the flat run must see it.
check-flat-timing-bad:
	@if $(call flat_run,func,fast,FAULTS=tests/cases/flat_timing_bad/faults.tcl,flat_timing_bad,pass); then \
	  echo "check-flat-timing-bad: the slowed slice passed"; exit 1; \
	fi
	$(call expect_failure,check-flat-timing-bad,tests/cases/flat_timing_bad,$(FLAT_DIR)/flat_timing_bad.log)

# NETLIST SIMULATIONS
$(KIT_MODELS): scripts/kit_models.py
	$(PYTHON) scripts/kit_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $@

# Arguments: run folder, files (netlists first), top module, plusargs file,
# closing line of a pass, lines of the bench's summary
simulation_run = ( dir=$(1); mkdir -p $$dir; rm -f $$dir/files.f $$dir/sim.log; \
  for file in $(2); do [ -f $$file ] || { echo "  $$file is missing"; echo "$(3): FAILED"; exit 1; }; done; \
  printf '%s\n' $(KIT_MODELS) $(2) > $$dir/files.f; \
  $(call check_simulate,$$dir/files.f,$(3),$(4)) > $$dir/sim.log 2>&1; status=$$?; \
  grep -E '$(6)' $$dir/sim.log | sed 's/^/  /'; \
  if [ $$status -eq 0 ] && grep -qx '$(5)' $$dir/sim.log; then \
    echo "$(3): passed, log in $$dir/sim.log"; \
  else \
    grep -i -m 5 -E 'error|fatal' $$dir/sim.log | sed 's/^/  /'; \
    echo "$(3): FAILED (exit $$status), log in $$dir/sim.log"; exit 1; \
  fi )

# SCAN SHIFT
# Chains are traced in the netlist itself, then shifted in the simulator
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SLICE_NETLIST ?= $(SLICE_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)

# The committed chain file must list every chain of the netlist in its order.
# The bench takes the lengths and inversions from that file and reads every
# flop that it lists. A file that differs from the netlist is simulated all
# the same, and fails.
SCAN_CHAIN_FILE := doc/scan_chains.txt

# Arguments: run folder, level, bench, netlists, chain file
scan_shift_run = ( dir=$(1); mkdir -p $$dir; rm -f $$dir/chains.* $$dir/scan_order.*; \
  $(PYTHON) scripts/scan_chains.py --top $(2) --chain-file $(5) --bench $(3) --probes $$dir \
    --plusargs $$dir/chains.args --json $$dir/chains.json $(4) > $$dir/chains.log 2>&1; traced=$$?; \
  sed 's/^/  /' $$dir/chains.log; \
  [ -f $$dir/chains.args ] || { echo "$(3): FAILED, the chains of $(4) cannot be traced or $(5) read"; exit 1; }; \
  $(call simulation_run,$$dir,$(4) $(SRAM_MODELS) scripts/sim/scan_shift_checker.sv scripts/sim/$(3).sv,$(3),$$dir/chains.args,SCAN SHIFT PASS,^(chain [0-9]+: length|order:)); \
  simulated=$$?; \
  [ $$traced -eq 0 ] || echo "$(3): FAILED, the chains of $(4) do not match $(5)"; \
  [ $$traced -eq 0 ] && [ $$simulated -eq 0 ] )

check-scan-shift: $(KIT_MODELS)
	@status=0; \
	$(call scan_shift_run,$(SCAN_DIR)/aec_slice,aec_slice,scan_shift_slice_tb,$(SCAN_SLICE_NETLIST),$(SCAN_CHAIN_FILE)) \
	  || status=1; \
	$(call scan_shift_run,$(SCAN_DIR)/aec_top,aec_top,scan_shift_top_tb,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_CHAIN_FILE)) \
	  || status=1; \
	exit $$status

check-scan-shift-bad: $(KIT_MODELS)
	@mkdir -p $(SCAN_DIR)/bad
	@$(PYTHON) scripts/plant_fault.py --top aec_slice --fault tests/cases/scan_shift_bad/fault $(SCAN_SLICE_NETLIST) \
	  $(SCAN_DIR)/bad/aec_slice.v
	@if $(call scan_shift_run,$(SCAN_DIR)/bad,aec_slice,scan_shift_slice_tb,$(SCAN_DIR)/bad/aec_slice.v,$(SCAN_CHAIN_FILE)); then \
	  echo "check-scan-shift-bad: the bad netlist passed"; exit 1; \
	fi
	@grep -q 'did not leave after' $(SCAN_DIR)/bad/sim.log || { echo "check-scan-shift-bad: no chain failed to shift"; exit 1; }
	@echo "check-scan-shift-bad: failed as expected"

# SCAN CHAIN FILE
# Generated from the routed netlists of both levels with the tables of the
# scan description, and committed. The check fails when either differs from
# what the current build gives.
SCAN_CHAIN_NETLISTS = $(TOP_NETLIST) $(SLICE_NETLIST)
SCAN_DOC := doc/scan.rst
SCAN_CHAINS_BAD := tests/cases/scan_chains_bad

# Arguments: folder for the chain file and the description
scan_chain_files = $(PYTHON) scripts/scan_chains.py --top aec_top --write $(1)/scan_chains.txt $(SCAN_CHAIN_NETLISTS) \
  && $(PYTHON) scripts/scan_tables.py --chain-file $(1)/scan_chains.txt --document $(SCAN_DOC) --out $(1)/scan.rst

# Arguments: chain file to judge, log
scan_chain_file_check = ( dir=$(CHECKS_DIR)/scan_chains; mkdir -p $$dir/fresh; \
  { $(call scan_chain_files,$$dir/fresh); } > $(2) 2>&1 || { cat $(2); echo "check-scan-chain-file: FAILED, no chain file"; exit 1; }; \
  status=0; \
  if ! cmp -s $$dir/fresh/scan_chains.txt $(1); then \
    echo "FAIL chain file: $(1) differs from the chains of $(SCAN_CHAIN_NETLISTS)" | tee -a $(2); \
    diff $(1) $$dir/fresh/scan_chains.txt | head -6 | sed 's/^/  /'; status=1; \
  fi; \
  if ! cmp -s $$dir/fresh/scan.rst $(SCAN_DOC); then \
    echo "FAIL scan tables: the tables of $(SCAN_DOC) differ from the chains" | tee -a $(2); \
    diff $(SCAN_DOC) $$dir/fresh/scan.rst | head -6 | sed 's/^/  /'; status=1; \
  fi; \
  [ $$status -eq 0 ] && echo "check-scan-chain-file: $(1) and the tables of $(SCAN_DOC) match the netlists" )

scan-chain-file:
	@mkdir -p $(CHECKS_DIR)/scan_chains/fresh
	$(call scan_chain_files,$(CHECKS_DIR)/scan_chains/fresh)
	cp $(CHECKS_DIR)/scan_chains/fresh/scan_chains.txt $(SCAN_CHAIN_FILE)
	cp $(CHECKS_DIR)/scan_chains/fresh/scan.rst $(SCAN_DOC)

check-scan-chain-file:
	@$(call scan_chain_file_check,$(SCAN_CHAIN_FILE),$(CHECKS_DIR)/scan_chains/check.log)

# The committed file with two neighbouring flops of slice chain 2 swapped
$(CHECKS_DIR)/scan_chains/bad.txt: $(SCAN_CHAIN_FILE) $(SCAN_CHAINS_BAD)/swap.awk
	@mkdir -p $(dir $@)
	awk -f $(SCAN_CHAINS_BAD)/swap.awk $(SCAN_CHAIN_FILE) > $@

check-scan-chain-file-bad: $(CHECKS_DIR)/scan_chains/bad.txt
	@if $(call scan_chain_file_check,$<,$(CHECKS_DIR)/scan_chains/bad.log); then \
	  echo "check-scan-chain-file-bad: the swapped file passed"; exit 1; \
	fi
	@grep -q '^FAIL chain file: ' $(CHECKS_DIR)/scan_chains/bad.log || { echo "check-scan-chain-file-bad: no difference found"; exit 1; }
	@echo "check-scan-chain-file-bad: failed as expected"

# The swap keeps every length, so the output of the chains is right. Both the
# comparison with the netlist and the flops read in simulation must see it.
check-scan-order-bad: $(KIT_MODELS) $(CHECKS_DIR)/scan_chains/bad.txt
	@if $(call scan_shift_run,$(SCAN_DIR)/order_bad,aec_slice,scan_shift_slice_tb,$(SCAN_SLICE_NETLIST),$(CHECKS_DIR)/scan_chains/bad.txt); then \
	  echo "check-scan-order-bad: the swapped file passed"; exit 1; \
	fi
	@grep -q '^FAIL chain 2: aec_slice element 100 ' $(SCAN_DIR)/order_bad/chains.log || \
	  { echo "check-scan-order-bad: chain 2 did not fail at its element 100"; exit 1; }
	@grep -q '^order: chain 2 flop 10[01] ' $(SCAN_DIR)/order_bad/sim.log || \
	  { echo "check-scan-order-bad: the simulation did not find flops 100 and 101 of chain 2 out of order"; exit 1; }
	@echo "check-scan-order-bad: failed as expected, in the comparison and in the simulation"

# MEMORY BIST
# The netlist plays the committed SVF, converted to one vector a tck cycle
BIST_DIR := $(CHECKS_DIR)/bist_netlist
BIST_TOP_NETLIST ?= $(TOP_NETLIST)
BIST_SLICE_NETLIST ?= $(SLICE_NETLIST)
BIST_SVF := doc/aec_bist.svf
BIST_BAD := tests/cases/bist_netlist_bad
SVF_BAD := tests/cases/bist_svf_bad

bist-svf:
	$(PYTHON) scripts/bist_svf.py

check-bist-svf:
	@$(PYTHON) scripts/bist_svf.py --check

# Arguments: run folder, SRAM models, plusargs beyond the vectors
bist_run = ( dir=$(1); mkdir -p $$dir; rm -f $$dir/vectors.txt; \
  $(PYTHON) scripts/bist_svf.py --check | sed 's/^/  /' && [ $${PIPESTATUS[0]} -eq 0 ] && \
  $(PYTHON) scripts/svf_vectors.py $(BIST_SVF) $$dir/vectors.txt | sed 's/^/  /' && [ $${PIPESTATUS[0]} -eq 0 ] || \
    { echo "bist_netlist_tb: FAILED, no vectors from $(BIST_SVF)"; exit 1; }; \
  printf '%s\n' +vectors=$$dir/vectors.txt $(3) > $$dir/plusargs; \
  $(call simulation_run,$$dir,$(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) $(2) scripts/sim/bist_netlist_tb.sv,bist_netlist_tb,$$dir/plusargs,BIST NETLIST PASS,^(bist|svf|fault):) )

check-bist-netlist: $(KIT_MODELS)
	@$(call bist_run,$(BIST_DIR)/good,$(SRAM_MODELS),)

# One stuck cell in the macro that the case names. The status read must
# mismatch at that macro's FAIL bit and nowhere else.
check-bist-netlist-bad: $(KIT_MODELS)
	@read slice instance < $(BIST_BAD)/fault; \
	expected=$$($(PYTHON) scripts/bist_svf.py --locate $$slice $$instance) || exit 1; \
	if $(call bist_run,$(BIST_DIR)/bad,$(BIST_BAD)/fakeram_256x64.sv $(filter-out %/fakeram_256x64.sv,$(SRAM_MODELS)),+fault_macro=dut.u_slice$$slice.$$instance.u_macro); then \
	  echo "check-bist-netlist-bad: the faulty macro passed"; exit 1; \
	fi; \
	log=$(BIST_DIR)/bad/sim.log; \
	[ "$$(grep -c '^fault: ' $$log)" = 1 ] || { echo "check-bist-netlist-bad: the fault is not in exactly one macro"; exit 1; }; \
	found=$$(grep '^svf: mismatch' $$log | grep -o 'line [0-9]* bit [0-9]*' | tr '\n' ' ' | sed 's/ $$//'); \
	[ "$$found" = "$$expected" ] || { echo "check-bist-netlist-bad: mismatches at '$$found', only at '$$expected' expected"; exit 1; }; \
	echo "check-bist-netlist-bad: failed as expected, only at $$expected (slice $$slice, $$instance)"

# A map with two macros swapped, and an SVF with a value wider than its scan
check-bist-svf-bad:
	@mkdir -p $(CHECKS_DIR)/bist_svf
	@sed -f $(SVF_BAD)/map.sed scripts/bist_map.toml > $(CHECKS_DIR)/bist_svf/map.toml
	@if $(PYTHON) scripts/bist_svf.py --map $(CHECKS_DIR)/bist_svf/map.toml --check > $(CHECKS_DIR)/bist_svf/map.log 2>&1; then \
	  echo "check-bist-svf-bad: the swapped macros passed"; exit 1; \
	fi
	@grep -q -F -f $(SVF_BAD)/map_failure $(CHECKS_DIR)/bist_svf/map.log || \
	  { cat $(CHECKS_DIR)/bist_svf/map.log; echo "check-bist-svf-bad: the map failed, but not on the swap"; exit 1; }
	@if $(PYTHON) scripts/svf_vectors.py $(SVF_BAD)/wide.svf $(CHECKS_DIR)/bist_svf/vectors.txt > $(CHECKS_DIR)/bist_svf/svf.log 2>&1; then \
	  echo "check-bist-svf-bad: the wide value passed"; exit 1; \
	fi
	@grep -q -F -f $(SVF_BAD)/svf_failure $(CHECKS_DIR)/bist_svf/svf.log || \
	  { cat $(CHECKS_DIR)/bist_svf/svf.log; echo "check-bist-svf-bad: the SVF failed, but not on the wide value"; exit 1; }
	@sed 's/^/  /' $(CHECKS_DIR)/bist_svf/map.log $(CHECKS_DIR)/bist_svf/svf.log
	@echo "check-bist-svf-bad: failed as expected"

# FOUR-STATE RESET
XRESET_DIR := $(CHECKS_DIR)/xreset
XRESET_NETLIST ?= build/aec_slice/synth/aec_slice.v
XRESET_BENCH := scripts/sim/xreset_macro_monitor.sv scripts/sim/xreset_slice_tb.sv

check-xreset: $(KIT_MODELS)
	@$(call simulation_run,$(XRESET_DIR)/good,$(XRESET_NETLIST) $(SRAM_MODELS) $(XRESET_BENCH),xreset_slice_tb,,XRESET PASS,^xreset:)

check-xreset-bad: $(KIT_MODELS)
	@mkdir -p $(XRESET_DIR)/bad
	@$(PYTHON) scripts/plant_fault.py --top aec_slice --fault tests/cases/xreset_bad/fault $(XRESET_NETLIST) \
	  $(XRESET_DIR)/bad/aec_slice.v
	@if $(call simulation_run,$(XRESET_DIR)/bad,$(XRESET_DIR)/bad/aec_slice.v $(SRAM_MODELS) $(XRESET_BENCH),xreset_slice_tb,,XRESET PASS,^xreset:); then \
	  echo "check-xreset-bad: the bad netlist passed"; exit 1; \
	fi
	@grep -q 'smp_mic_ready x' $(XRESET_DIR)/bad/sim.log || { echo "check-xreset-bad: smp_mic_ready was not seen unknown"; exit 1; }
	@echo "check-xreset-bad: failed as expected"

# SHIFT AGAINST BIST POWER
POWER_DIR := $(CHECKS_DIR)/shift_power
SLICE_POWER_REPORT ?= build/signoff/aec_slice/report.json
TOP_POWER_REPORT ?= $(TOP_SIGNOFF)/report.json

shift_estimate = $(call layout_check,shift_power,$(1),$(2),POWER_DIR=$(POWER_DIR)/$(1),shift_power/$(1))

check-shift-power:
	@status=0; \
	( $(call shift_estimate,aec_slice,$(SLICE_STAGE)) && \
	  $(PYTHON) scripts/check_shift_power.py --level aec_slice --config signoff/aec_slice.toml \
	    --report $(SLICE_POWER_REPORT) --shift $(POWER_DIR)/aec_slice ) || status=1; \
	( $(call shift_estimate,aec_top,$(TOP_STAGE)) && \
	  $(PYTHON) scripts/check_shift_power.py --level aec_top --config signoff/aec_top.toml \
	    --report $(TOP_POWER_REPORT) --shift $(POWER_DIR)/aec_top --slice-shift $(POWER_DIR)/aec_slice ) || status=1; \
	exit $$status

# A BIST report with little logic power and a drop limit that shift cannot meet
check-shift-power-bad:
	@$(call shift_estimate,aec_slice,$(SLICE_STAGE))
	@if $(PYTHON) scripts/check_shift_power.py --level aec_slice --config tests/cases/shift_power_bad/power.toml \
	    --report tests/cases/shift_power_bad/report.json --shift $(POWER_DIR)/aec_slice > $(POWER_DIR)/bad.log; then \
	  cat $(POWER_DIR)/bad.log; echo "check-shift-power-bad: the bad report passed"; exit 1; \
	fi
	$(call expect_failure,check-shift-power-bad,tests/cases/shift_power_bad,$(POWER_DIR)/bad.log)

# SUPPLY FEED POINTS
# The top's feed points for the drop check are generated from its routed M9
# straps and committed; they must match the layout that sign-off reads.
BUMP_SOURCES := signoff/aec_top.power.toml
TOP_DEF = $(TOP_BUILD)/$(TOP_STAGE)/aec_top.def

bump-sources: $(TOP_DEF)
	$(PYTHON) scripts/bump_sources.py --def $(TOP_DEF) --out $(BUMP_SOURCES)

check-bump-sources:
	$(PYTHON) scripts/bump_sources.py --def $(TOP_DEF) --out $(BUMP_SOURCES) --check

# The committed file with one feed point moved
check-bump-sources-bad:
	@mkdir -p $(CHECKS_DIR)/bump_sources
	@sed '0,/\["M9", /s//["M9", 1/' $(BUMP_SOURCES) > $(CHECKS_DIR)/bump_sources/bad.toml
	@if $(PYTHON) scripts/bump_sources.py --def $(TOP_DEF) --out $(CHECKS_DIR)/bump_sources/bad.toml --check; then \
	  echo "check-bump-sources-bad: the moved feed point passed"; exit 1; \
	fi
	@echo "check-bump-sources-bad: failed as expected"

# TOP DROP WITH SPREAD SLICE CURRENT
# A second figure beside the sign-off drop check at the top, which draws each slice's
# whole current from the middle of its supply pins. Needs the top's sign-off
# power report.
IR_TOP_DIR := $(CHECKS_DIR)/ir_top
ir_top_run = ( mkdir -p $(IR_TOP_DIR); log=$(IR_TOP_DIR)/$(2).log; \
  NET=$(1) OUT=$(IR_TOP_DIR) TOP_DEF=$(TOP_DEF) TOP_POWER=$(TOP_SIGNOFF)/power/instances.tsv $(3) $(OPENROAD_BATCH) scripts/ir_top_spread.tcl > $$log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|NOTE) ' $$log | sed 's/^/  /'; \
  if [ $$status -eq 0 ] && grep -q '^ir_top_spread: $(1) passed$$' $$log; then echo "ir_top_spread: $(1) passed"; \
  else echo "ir_top_spread: $(1) FAILED, log in $$log"; exit 1; fi )

check-ir-top:
	@status=0; \
	$(call ir_top_run,VDD,VDD,) || status=1; \
	$(call ir_top_run,VSS,VSS,) || status=1; \
	exit $$status

# One bump a rail in the die's corner
check-ir-top-bad:
	@if $(call ir_top_run,VDD,bad,SOURCES=tests/cases/ir_top_bad/power.toml); then \
	  echo "check-ir-top-bad: the single bump passed"; exit 1; \
	fi
	$(call expect_failure,check-ir-top-bad,tests/cases/ir_top_bad,$(IR_TOP_DIR)/bad.log)

# BENCHES IN VERILATOR
# The check benches are linted against the RTL, so that they stay readable by
# the sign-off bench's simulator
LINT_VERILATOR := verilator --lint-only --timing --timescale 1ns/1ps -Wno-PINCONNECTEMPTY
design_rtl = $(shell $(PYTHON) -c 'import glob, json, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(path for entry in files for path in sorted(glob.glob(entry))))' designs/$(1).json)

lint-checks:
	$(LINT_VERILATOR) --top-module scan_shift_slice_tb $(call design_rtl,aec_slice) $(RTL_MODELS) \
	  scripts/sim/scan_shift_checker.sv scripts/sim/scan_shift_slice_tb.sv
	$(LINT_VERILATOR) --top-module scan_shift_top_tb $(call design_rtl,aec_top) $(RTL_MODELS) \
	  scripts/sim/scan_shift_checker.sv scripts/sim/scan_shift_top_tb.sv
	$(LINT_VERILATOR) --top-module bist_netlist_tb $(call design_rtl,aec_top) $(RTL_MODELS) scripts/sim/bist_netlist_tb.sv
	$(LINT_VERILATOR) --top-module xreset_slice_tb $(call design_rtl,aec_slice) $(RTL_MODELS) $(XRESET_BENCH)

# FRAME LATENCY
# Every bench run checks each frame's latency. The bad input lowers the limit under what the rounding
# run measures, and the run must then fail on a frame.
LATENCY_BAD := tests/cases/latency_bad/plusargs

bench-latency-bad: $(BENCH_DIR)/obj/aec_tb
	@test -s $(LATENCY_BAD) || { echo "bench-latency-bad: no $(LATENCY_BAD)"; exit 1; }
	@./$(BENCH_DIR)/obj/aec_tb $$(cat $(LATENCY_BAD)) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/latency_bad.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(BENCH_DIR)/latency_bad.log; then echo "bench-latency-bad: the run passed"; exit 1; fi
	@grep -q '^BENCH FAIL' $(BENCH_DIR)/latency_bad.log || { echo "bench-latency-bad: the run gave no verdict"; exit 1; }
	@grep -m 1 -E 'frame [0-9]+ took [0-9]+ cycles' $(BENCH_DIR)/latency_bad.log \
	  || { echo "bench-latency-bad: the run failed, but not on a frame's latency"; exit 1; }
	@echo "bench-latency-bad: failed as expected"

# TOP SIZE
# The routed top's cells by class, taken from the instance names and masters
# that each step of the flow gives, with the region of the floorplan and the
# route that each repeater serves. No class has a limit, but a cell that fits
# no class or more than one fails the run.
SIZE_DIR := $(CHECKS_DIR)/size_top

.PHONY: size-top size-top-bad

size-top:
	@$(call layout_check,size_classes,aec_top,$(TOP_STAGE),SIZE_OUT=$(SIZE_DIR)/classes.txt,size_top/size)

# The routed database with its first hold buffer renamed as no step names a cell
size-top-bad:
	@mkdir -p $(SIZE_DIR)
	@printf '%s\n' 'read_db $(TOP_BUILD)/$(TOP_STAGE)/aec_top.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[regexp {^hold[0-9]+$$} [$$inst getName]]} { $$inst rename spare_[$$inst getName]; break }' \
	  '}' 'write_db $(SIZE_DIR)/bad.odb' > $(SIZE_DIR)/bad.tcl
	@$(call check_layout,$(SIZE_DIR)/bad.tcl) > $(SIZE_DIR)/bad_db.log 2>&1 || { tail -3 $(SIZE_DIR)/bad_db.log; exit 1; }
	@if $(call layout_check,size_classes,aec_top,$(TOP_STAGE),SIZE_DB=$(SIZE_DIR)/bad.odb SIZE_OUT=$(SIZE_DIR)/bad.txt,size_top/bad); then \
	  echo "size-top-bad: the renamed cell passed"; exit 1; \
	fi
	@grep -q '^FAIL classes: 1 cells fit no class: spare_hold' $(SIZE_DIR)/bad.log || \
	  { echo "size-top-bad: no failure on the renamed cell"; exit 1; }
	@echo "size-top-bad: failed as expected on classes"

# TOP DROP BY LAYER
# Each layer's share of the drop at every slice, with the slices loaded as the
# sign-off drop check loads them. Needs the top's sign-off power report.
IR_SPLIT_DIR := $(CHECKS_DIR)/ir_split
IR_SPLIT_JOBS ?= 4
.PHONY: ir-split ir-split-bad grid-trial

ir-split:
	@status=0; for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_split.py --out $(IR_SPLIT_DIR) --net $$net --jobs $(IR_SPLIT_JOBS) -- $(OPENROAD_BATCH) || status=1; \
	done; exit $$status

# A DEF that is not there
ir-split-bad:
	@mkdir -p $(IR_SPLIT_DIR)
	@if DEF=$(IR_SPLIT_DIR)/missing.def $(PYTHON) scripts/ir_split.py --out $(IR_SPLIT_DIR)/bad --jobs 1 -- $(OPENROAD_BATCH) \
	  > $(IR_SPLIT_DIR)/bad.log 2>&1; then echo "ir-split-bad: the missing DEF passed"; exit 1; fi
	@grep -q "ir_split: FAILED" $(IR_SPLIT_DIR)/bad.log && echo "ir-split-bad: failed as expected"

# POWER GRID TRIAL
# The built top with its grid rebuilt from the current settings, judged by
# the sign-off drop check alone
grid-trial: grid-trial-top
	$(PYTHON) scripts/bump_sources.py --def build/grid/aec_top.def --out build/grid/power.toml
	signoff run signoff/aec_top.grid.toml --only power,ir --out build/signoff/aec_top.grid
