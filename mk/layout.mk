# LAYOUT PICTURES, GDS AND FLOORPLAN CHECKS

OPENROAD_BATCH := openroad -no_init -no_splash -exit
FLOORPLAN_BAD := tests/cases/floorplan_bad
PIN_ORDER_CSV := doc/pin_order.csv
PIN_ORDER_DOC := doc/pin_order.rst
PIN_ORDER_DIR := build/checks/pin_order
PIN_ORDER_BAD := tests/cases/pin_order_bad

.PHONY: pictures picture-slice picture-slice-routed picture-top picture-top-routed check-floorplan \
  check-floorplan-top check-floorplan-bad picture-top-eco check-floorplan-top-bad pin-order check-pin-order check-pin-order-bad

# GDS
# KLayout streams the final DEF with the kit's cell layouts, keeping every
# cell as an instance. The SRAMs have no layout in the kit and stay empty.
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_FLAVORS := R L SL
SLICE_SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(ASAP7_FLAVORS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SLICE_SRAMS),$(ASAP7)/lef/$(sram).lef)
ASAP7_GDS := $(foreach vt,$(ASAP7_FLAVORS),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

STREAM_SLICE = klayout -zz -r flow/common/stream.py -rd def_file=build/aec_slice/final/aec_slice.def \
  -rd lefs="$(SLICE_LEFS)" -rd gds_files="$(ASAP7_GDS)" -rd tech=$(ASAP7)/KLayout/asap7.lyt \
  -rd top=aec_slice -rd allow_empty='fakeram.*' -rd out_file=build/aec_slice/final/aec_slice.gds

# The top takes the routed slice's GDS as the layout of its eight slices. The
# LEF paths are absolute, because KLayout counts relative ones from the DEF.
STREAM_TOP = klayout -zz -r flow/common/stream.py -rd def_file=build/aec_top/final/aec_top.def \
  -rd lefs="$(SLICE_LEFS) $(ROOT)/build/aec_slice/views/aec_slice.lef" \
  -rd gds_files="$(ASAP7_GDS) build/aec_slice/final/aec_slice.gds" -rd tech=$(ASAP7)/KLayout/asap7.lyt \
  -rd top=aec_top -rd allow_empty='fakeram.*' -rd out_file=build/aec_top/final/aec_top.gds && \
  klayout -zz -r flow/common/unique_cells.py -rd gds_file=build/aec_top/final/aec_top.gds

# The ECO's top, streamed alike
STREAM_TOP_ECO = klayout -zz -r flow/common/stream.py -rd def_file=build/aec_top_eco/final/aec_top.def \
  -rd lefs="$(SLICE_LEFS) $(ROOT)/build/aec_slice/views/aec_slice.lef" \
  -rd gds_files="$(ASAP7_GDS) build/aec_slice/final/aec_slice.gds" -rd tech=$(ASAP7)/KLayout/asap7.lyt \
  -rd top=aec_top -rd allow_empty='fakeram.*' -rd out_file=build/aec_top_eco/final/aec_top.gds && \
  klayout -zz -r flow/common/unique_cells.py -rd gds_file=build/aec_top_eco/final/aec_top.gds

# PICTURES

picture-slice: place-slice
	QT_QPA_PLATFORM=offscreen LEVEL=aec_slice DEF=build/aec_slice/place/aec_slice.def \
	  PNG=build/aec_slice/aec_slice.png $(OPENROAD_BATCH) flow/common/picture.tcl > build/aec_slice/picture.log 2>&1

picture-slice-routed: final-slice
	QT_QPA_PLATFORM=offscreen LEVEL=aec_slice DEF=build/aec_slice/final/aec_slice.def \
	  PNG=build/aec_slice/final/aec_slice.png $(OPENROAD_BATCH) flow/common/picture.tcl > build/aec_slice/final/picture.log 2>&1

picture-top: place-top
	QT_QPA_PLATFORM=offscreen LEVEL=aec_top DEF=build/aec_top/place/aec_top.def \
	  PNG=build/aec_top/aec_top.png $(OPENROAD_BATCH) flow/common/picture.tcl > build/aec_top/picture.log 2>&1

picture-top-routed: final-top
	QT_QPA_PLATFORM=offscreen LEVEL=aec_top DEF=build/aec_top/final/aec_top.def \
	  PNG=build/aec_top/final/aec_top.png $(OPENROAD_BATCH) flow/common/picture.tcl > build/aec_top/final/picture.log 2>&1

# The ECO's top
picture-top-eco: final-top-eco
	QT_QPA_PLATFORM=offscreen LEVEL=aec_top DEF=build/aec_top_eco/final/aec_top.def \
	  PNG=build/aec_top_eco/final/aec_top.png $(OPENROAD_BATCH) flow/common/picture.tcl > build/aec_top_eco/final/picture.log 2>&1

pictures: picture-slice picture-top

check-floorplan: place-slice
	@LEVEL=aec_slice $(OPENROAD_BATCH) scripts/check_floorplan.tcl > build/aec_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|check)' build/aec_slice/check_floorplan.log; exit $$status

check-floorplan-top: place-top
	@LEVEL=aec_top PIN_ORDER=$(PIN_ORDER_CSV) $(OPENROAD_BATCH) scripts/check_floorplan.tcl \
	  > build/aec_top/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|check)' build/aec_top/check_floorplan.log; exit $$status

# The committed pin order with one pin moved 10 um east
$(PIN_ORDER_DIR)/moved.csv: $(PIN_ORDER_CSV) $(PIN_ORDER_BAD)/move.awk
	@mkdir -p $(dir $@)
	awk -f $(PIN_ORDER_BAD)/move.awk $(PIN_ORDER_CSV) > $@

check-floorplan-top-bad: place-top $(PIN_ORDER_DIR)/moved.csv
	@if LEVEL=aec_top PIN_ORDER=$(PIN_ORDER_DIR)/moved.csv $(OPENROAD_BATCH) scripts/check_floorplan.tcl \
	    > build/aec_top/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-top-bad: the moved pin passed"; exit 1; \
	fi
	@grep -E '^FAIL pin_order: ' build/aec_top/check_floorplan_bad.log
	@grep -q '^FAIL pin_order: mic_in_data\[5\] ' build/aec_top/check_floorplan_bad.log || \
	  { echo "check-floorplan-top-bad: no failure of the moved pin"; exit 1; }
	@echo "check-floorplan-top-bad: failed as expected on pin_order"

# PIN ORDER
# The pin order and its note are generated from the routed top and committed.
# The check fails when either differs from what the current build gives.
pin_order_files = $(PYTHON) scripts/pin_order.py --def $(TOP_BUILD)/final/aec_top.def --csv $(1)/pin_order.csv \
  --rst $(1)/pin_order.rst --name $(PIN_ORDER_CSV)

# Arguments: pin order to judge, log
pin_order_check = ( dir=$(PIN_ORDER_DIR)/fresh; mkdir -p $$dir; \
  $(call pin_order_files,$$dir) > $(2) 2>&1 || { cat $(2); echo "check-pin-order: FAILED, no pin order"; exit 1; }; \
  status=0; \
  if ! cmp -s $$dir/pin_order.csv $(1); then \
    echo "FAIL pin order: $(1) differs from the pins of the routed top" | tee -a $(2); \
    diff $(1) $$dir/pin_order.csv | head -6 | sed 's/^/  /'; status=1; \
  fi; \
  if ! cmp -s $$dir/pin_order.rst $(PIN_ORDER_DOC); then \
    echo "FAIL pin note: $(PIN_ORDER_DOC) differs from the pins of the routed top" | tee -a $(2); \
    diff $(PIN_ORDER_DOC) $$dir/pin_order.rst | head -6 | sed 's/^/  /'; status=1; \
  fi; \
  [ $$status -eq 0 ] && echo "check-pin-order: $(1) and $(PIN_ORDER_DOC) match the routed top" )

pin-order:
	@mkdir -p $(PIN_ORDER_DIR)/fresh
	$(call pin_order_files,$(PIN_ORDER_DIR)/fresh)
	cp $(PIN_ORDER_DIR)/fresh/pin_order.csv $(PIN_ORDER_CSV)
	cp $(PIN_ORDER_DIR)/fresh/pin_order.rst $(PIN_ORDER_DOC)

check-pin-order:
	@$(call pin_order_check,$(PIN_ORDER_CSV),$(PIN_ORDER_DIR)/check.log)

check-pin-order-bad: $(PIN_ORDER_DIR)/moved.csv
	@if $(call pin_order_check,$<,$(PIN_ORDER_DIR)/bad.log); then \
	  echo "check-pin-order-bad: the moved pin passed"; exit 1; \
	fi
	@grep -q '^FAIL pin order: ' $(PIN_ORDER_DIR)/bad.log || { echo "check-pin-order-bad: no difference found"; exit 1; }
	@echo "check-pin-order-bad: failed as expected"

# The placed slice with the faults of the case must fail, on each check named
check-floorplan-bad: place-slice
	@if LEVEL=aec_slice FAULTS=$(FLOORPLAN_BAD)/faults.tcl $(OPENROAD_BATCH) scripts/check_floorplan.tcl \
	    > build/aec_slice/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the faulty floorplan passed"; exit 1; \
	fi
	@for check in $$(cat $(FLOORPLAN_BAD)/expected_failures); do \
	  grep -q "^FAIL $$check:" build/aec_slice/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: no failure of $$check"; exit 1; }; \
	done
	@echo "check-floorplan-bad: failed as expected on $$(tr '\n' ' ' < $(FLOORPLAN_BAD)/expected_failures)"
