# HAND-OFF SET
# The files for the chip's integration, taken from the final stages of both
# levels. No stage runs again, and a stage that has not passed stops it.

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture bist
# Release 1.3's top is the ECO's (mk/eco.mk), laid into release 1.2's routed database
HANDOFF_TOP_BUILD ?= build/aec_top_eco

# A stage writes its sum only once it has passed
HANDOFF_SOURCES := $(addsuffix /inputs.sha256,build/aec_slice/final build/aec_slice/views $(HANDOFF_TOP_BUILD)/final) \
  build/aec_slice/final/aec_slice.v build/aec_slice/final/aec_slice.spef build/aec_slice/views/aec_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/aec_slice/views/aec_slice_$(corner).lib) \
  $(addprefix $(HANDOFF_TOP_BUILD)/final/aec_top.,odb v spef gds)

# Arguments: kind, file, log, settings
handoff_check = $(4) flow/handoff/check.sh $(1) $(2) $(3)
handoff_gds_settings = HANDOFF_TOP=aec_top HANDOFF_BLOCK=aec_slice HANDOFF_BLOCK_COUNT=8 HANDOFF_ALLOW_EMPTY='fakeram.*'
handoff_sdc_settings = HANDOFF_SLICE_LIB=$(HANDOFF)/aec_slice/aec_slice_SS.lib HANDOFF_NETLIST=$(HANDOFF)/aec_top/aec_top.v

.PHONY: handoff handoff-check handoff-bad

handoff:
	@if [ -z "$(HANDOFF_RUN)" ]; then echo "handoff: name the run, as in make handoff HANDOFF_RUN=10"; exit 1; fi
	@for file in $(HANDOFF_SOURCES); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing, so the final stages have not passed"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF)/aec_slice $(HANDOFF)/aec_top $(HANDOFF_WORK)

# SLICE
# The slice's abstract and models are those that the top was built and
# signed off with
	cp build/aec_slice/views/aec_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/aec_slice/views/aec_slice_$(corner).lib) \
	  build/aec_slice/final/aec_slice.v $(HANDOFF)/aec_slice/
	for corner in $(HANDOFF_CORNERS); do cp build/aec_slice/final/aec_slice.spef $(HANDOFF)/aec_slice/aec_slice_$$corner.spef; done

# TOP
	cp $(HANDOFF_TOP_BUILD)/final/aec_top.gds $(HANDOFF_TOP_BUILD)/final/aec_top.v $(HANDOFF)/aec_top/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_TOP_BUILD)/final/aec_top.spef $(HANDOFF)/aec_top/aec_top_$$corner.spef; done
	$(call handoff_pnr,$(HANDOFF_WORK)/top_views.log,$(HANDOFF_TOP_VIEWS))
	$(call handoff_pnr,$(HANDOFF_WORK)/top_sdc.log,$(HANDOFF_TOP_SDC))

# CHECKS AND MANIFEST
	@$(MAKE) --no-print-directory handoff-check
	@python3 flow/handoff/manifest.py --dir $(HANDOFF) --run "$(HANDOFF_RUN)" --notes flow/handoff/notes.tsv \
	  --stage "aec_slice final=build/aec_slice/final/inputs.sha256" \
	  --stage "aec_slice views=build/aec_slice/views/inputs.sha256" \
	  --stage "aec_top final=$(HANDOFF_TOP_BUILD)/final/inputs.sha256" \
	  --empty-cells "$$(sed -n 's/^empty cells: //p' $(HANDOFF_WORK)/check/aec_top.gds.log)"

# Every file of the set is read back, and each check runs even when an
# earlier one failed. The abstract's pins are the list against which the
# models' pins are held.
handoff-check:
	@mkdir -p $(HANDOFF_WORK)/check
	@failed=0; \
	for level in aec_slice aec_top; do \
	  pins=$(HANDOFF_WORK)/check/$$level.pins; \
	  $(call handoff_check,lef,$(HANDOFF)/$$level/$$level.lef,$(HANDOFF_WORK)/check/$$level.lef.log, \
	    HANDOFF_CELL=$$level HANDOFF_PINS=$$pins) || failed=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_check,liberty,$(HANDOFF)/$$level/$${level}_$$corner.lib,$(HANDOFF_WORK)/check/$${level}_$$corner.lib.log, \
	      HANDOFF_LIBRARY=$${level}_$$corner HANDOFF_CELL=$$level HANDOFF_PINS=$$pins) || failed=1; \
	  done; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_check,sdc,$(HANDOFF)/aec_top/aec_top_$$mode.sdc,$(HANDOFF_WORK)/check/aec_top_$$mode.sdc.log, \
	    $(handoff_sdc_settings)) || failed=1; \
	done; \
	$(call handoff_check,gds,$(HANDOFF)/aec_top/aec_top.gds,$(HANDOFF_WORK)/check/aec_top.gds.log, \
	  $(handoff_gds_settings)) || failed=1; \
	exit $$failed

# Each faulty copy of a file of the set must fail its check, with the line
# that the case expects
handoff-bad:
	@[ -s $(HANDOFF)/MANIFEST ] || { echo "handoff-bad: the faults are made from a good set, so make handoff first"; exit 1; }
	@rm -rf build/handoff_bad && mkdir -p build/handoff_bad
	@klayout -zz -r $(HANDOFF_BAD)/faults.py -rd source=$(HANDOFF) -rd target=build/handoff_bad
	@failed=0; \
	while read -r kind file pattern; do \
	  name=$${file%.*}; level=$$(echo $$name | grep -oE '^aec_(slice|top)'); log=build/handoff_bad/$$file.log; \
	  case $$kind in \
	    liberty) settings="HANDOFF_LIBRARY=$$name HANDOFF_CELL=$$level HANDOFF_PINS=$(HANDOFF_WORK)/check/$$level.pins" ;; \
	    lef) settings="HANDOFF_CELL=$$level HANDOFF_PINS=build/handoff_bad/$$level.pins" ;; \
	    sdc) settings="$(handoff_sdc_settings)" ;; \
	    gds) settings="$(handoff_gds_settings)" ;; \
	  esac; \
	  if env $$settings flow/handoff/check.sh $$kind build/handoff_bad/$$file $$log > $$log.out; then \
	    echo "handoff-bad: the faulty $$file passed"; failed=1; \
	  elif ! cat $$log $$log.out | grep -qE "$$pattern"; then \
	    echo "handoff-bad: $$file failed, but without '$$pattern'"; failed=1; \
	  else \
	    echo "handoff-bad: $$file failed as expected: $$(cat $$log $$log.out | grep -m1 -E "$$pattern")"; \
	  fi; \
	done < $(HANDOFF_BAD)/expected_failures; \
	exit $$failed
