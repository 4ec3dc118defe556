# UNIT TESTBENCHES (Verilator)

UNIT_DIR := build/unit
UNIT_THREADS ?= 4
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(UNIT_THREADS)
UNIT_RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))

.PHONY: unit

# Each line: name, top module, sources, parameters
define unit_test
	@mkdir -p $(UNIT_DIR)/$(1)
	$(UNIT_VERILATOR) --top-module $(2) --Mdir $(UNIT_DIR)/$(1) -o sim $(3) $(4) > $(UNIT_DIR)/$(1).build.log 2>&1 \
	  || { grep -m 10 '%Error' $(UNIT_DIR)/$(1).build.log; exit 1; }
	./$(UNIT_DIR)/$(1)/sim > $(UNIT_DIR)/$(1).log 2>&1 || { tail -20 $(UNIT_DIR)/$(1).log; exit 1; }
	@! grep -qE 'FAIL|%Error|Assertion failed' $(UNIT_DIR)/$(1).log || { grep -m 10 -E 'FAIL|Error|Assertion' $(UNIT_DIR)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -v '^- ' $(UNIT_DIR)/$(1).log | grep -v '^ *$$' | tail -1)"
endef

unit:
	$(call unit_test,solver,aec_dcd_solver_tb,-f tests/unit/aec_dcd_solver.f,)
	$(call unit_test,slice_lanes1,aec_slice_tb,-f tests/unit/aec_slice_tb.f,-GLANES=1)
	$(call unit_test,slice_lanes2,aec_slice_tb,-f tests/unit/aec_slice_tb.f,-GLANES=2)
	$(call unit_test,slice_lanes4,aec_slice_tb,-f tests/unit/aec_slice_tb.f,-GLANES=4)
	$(call unit_test,mbist_fault,aec_mbist_fault_tb,-f tests/unit/aec_mbist_fault_tb.f,)
	$(call unit_test,mbist_fault_low,aec_mbist_fault_tb,-f tests/unit/aec_mbist_fault_low_tb.f,)
	$(call unit_test,decorrelator,aec_top_decorrelator_tb,$(UNIT_RTL) tests/unit/aec_top_decorrelator_tb.sv,)
	$(call unit_test,regfile,aec_top_regfile_tb,$(UNIT_RTL) tests/unit/aec_top_regfile_tb.sv,)
	$(call unit_test,tap,aec_top_tap_tb,$(UNIT_RTL) tests/unit/aec_top_tap_tb.sv,)
