# HAND-OFF VIEWS (laypnr)

HANDOFF_THREADS ?= 2
HANDOFF_PNR := laypnr -exit -no_splash -threads $(HANDOFF_THREADS)

# The top's timing models come from a session a corner, like the slice's
# views, and its constraints from a session a mode. Arguments: corner or mode.
handoff_top_view = AEC_TOP_BUILD=$(HANDOFF_TOP_BUILD) AEC_HANDOFF_DIR=$(HANDOFF) AEC_HANDOFF_WORK=$(HANDOFF_WORK) AEC_CORNER=$(1) \
  $(HANDOFF_PNR) flow/handoff/top_view.tcl
handoff_top_sdc = AEC_TOP_BUILD=$(HANDOFF_TOP_BUILD) AEC_HANDOFF_DIR=$(HANDOFF) AEC_MODE=$(1) $(HANDOFF_PNR) flow/handoff/top_sdc.tcl

# A constraint that matches nothing is only a warning to the router, so the
# log is searched for one. Arguments: log, commands.
define handoff_pnr
	@echo "handoff: $(1)"
	@( $(2) ) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@if grep -E $(PNR_UNMATCHED) $(1); then exit 1; fi
endef

HANDOFF_TOP_VIEWS = $(call handoff_top_view,slow) && $(call handoff_top_view,typical) && \
  $(call handoff_top_view,fast)
HANDOFF_TOP_SDC = $(call handoff_top_sdc,func) && $(call handoff_top_sdc,shift) && \
  $(call handoff_top_sdc,capture) && $(call handoff_top_sdc,bist)
