# RESET THROUGH CLOCK GATES
# Every clock gate with a synchronously reset flop behind it must be held open
# while the synchronized reset is asserted
GATE_RESET_DIR := build/checks/gate_reset
GATE_RESET_NETLIST ?= build/aec_slice/synth/aec_slice.v
GATE_RESET_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_RESET_BAD := tests/bad/gate_reset_bad

.PHONY: check-gate-reset check-gate-reset-bad

check-gate-reset: $(GATE_RESET_NETLIST)
	@mkdir -p $(GATE_RESET_DIR)
	@$(PYTHON) scripts/check_gate_reset.py --liberty $(GATE_RESET_LIBERTY) $(GATE_RESET_NETLIST) \
	  > $(GATE_RESET_DIR)/check.log 2>&1; status=$$?; \
	cat $(GATE_RESET_DIR)/check.log; exit $$status

# One gate that reset must open, its enable moved to the plain enable in front of the OR with the reset
check-gate-reset-bad: $(GATE_RESET_NETLIST)
	@mkdir -p $(GATE_RESET_DIR)/bad
	@$(PYTHON) $(GATE_RESET_BAD)/rewire_enable.py --liberty $(GATE_RESET_LIBERTY) \
	  --gate-file $(GATE_RESET_DIR)/bad/gate $(GATE_RESET_NETLIST) $(GATE_RESET_DIR)/bad/aec_slice.v
	@if $(PYTHON) scripts/check_gate_reset.py --liberty $(GATE_RESET_LIBERTY) $(GATE_RESET_DIR)/bad/aec_slice.v \
	    > $(GATE_RESET_DIR)/bad/check.log 2>&1; then \
	  cat $(GATE_RESET_DIR)/bad/check.log; echo "check-gate-reset-bad: the rewired gate passed"; exit 1; \
	fi
	@gate=$$(cat $(GATE_RESET_DIR)/bad/gate); \
	failure=$$(grep -F "FAIL $$gate: " $(GATE_RESET_DIR)/bad/check.log) || \
	  { cat $(GATE_RESET_DIR)/bad/check.log; echo "check-gate-reset-bad: no failure on $$gate"; exit 1; }; \
	echo "  $$failure"; echo "check-gate-reset-bad: failed as expected on $$gate"
