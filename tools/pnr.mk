# LAYOUT (laypnr)

PNR_THREADS ?= 4
PNR_ROUTE_THREADS ?= 8
PNR := laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_ROUTE := laypnr -exit -no_splash -threads $(PNR_ROUTE_THREADS)
# The top's wires are extracted by OpenROAD, as sign-off extracts them. The
# router's own extraction read the clock trunk 80 ps early at the fast corner.
PNR_EXTRACT := openroad -no_init -no_splash -exit -threads $(PNR_THREADS)
FLOW_COMMON := $(addprefix flow/common/,libraries.tcl layout.tcl scan.tcl clock.tcl reports.tcl)

# A constraint that matches nothing is only a warning to the router, so the
# stage log is searched for one.
PNR_UNMATCHED := '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)'

# A stage runs again only when the content of its inputs changed, because the
# checkout is laid anew each session and file dates say nothing. The sum of the
# inputs, which include the sum of the stage before and the router's version,
# is kept beside the stage's outputs once the stage has passed.
# Arguments: stage folder, inputs, commands.
define pnr_stage
	@mkdir -p $(1)
	@sum=$$( { laypnr --version; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(1)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1)/inputs.sha256; \
	  echo "$(1): running, log in $(1)/stage.log"; \
	  ( $(3) ) > $(1)/stage.log 2>&1 || { tail -20 $(1)/stage.log; exit 1; }; \
	  if grep -E $(PNR_UNMATCHED) $(1)/stage.log; then exit 1; fi; \
	  echo "$$sum" > $(1)/inputs.sha256; \
	fi
endef

.PHONY: floorplan-slice place-slice abstract-slice cts-slice route-slice final-slice views-slice \
  floorplan-top place-top cts-top route-top final-top patch-top-eco route-top-eco final-top-eco

# SLICE
SLICE_FLOORPLAN_INPUTS := build/aec_slice/synth/aec_slice.v $(wildcard constraints/aec_slice/*.sdc) \
  $(FLOW_COMMON) $(addprefix flow/aec_slice/,setup.tcl floorplan.tcl pdn.tcl)
SLICE_PLACE_INPUTS := build/aec_slice/floorplan/inputs.sha256 $(FLOW_COMMON) \
  $(addprefix flow/aec_slice/,setup.tcl place.tcl)
SLICE_ABSTRACT_INPUTS := build/aec_slice/place/inputs.sha256 $(FLOW_COMMON) \
  $(addprefix flow/aec_slice/,setup.tcl abstract.tcl)

floorplan-slice: synth-slice
	$(call pnr_stage,build/aec_slice/floorplan,$(SLICE_FLOORPLAN_INPUTS),$(PNR) flow/aec_slice/floorplan.tcl)

place-slice: floorplan-slice
	$(call pnr_stage,build/aec_slice/place,$(SLICE_PLACE_INPUTS),$(PNR) flow/aec_slice/place.tcl)

# Each corner's timing view comes from a session of its own, so that no view
# takes another corner's delays. The placed slice gives early views for the
# top's floorplan, the routed one those for sign-off.
slice_view = AEC_VIEW_SOURCE=$(1) AEC_CORNER=$(2) $(PNR) flow/aec_slice/abstract.tcl
SLICE_ABSTRACT := $(call slice_view,place,slow) && $(call slice_view,place,fast)
SLICE_VIEWS := $(call slice_view,final,slow) && $(call slice_view,final,typical) && $(call slice_view,final,fast)

abstract-slice: place-slice
	$(call pnr_stage,build/aec_slice/abstract,$(SLICE_ABSTRACT_INPUTS),$(SLICE_ABSTRACT))

SLICE_CTS_INPUTS := build/aec_slice/place/inputs.sha256 $(FLOW_COMMON) \
  $(addprefix flow/aec_slice/,setup.tcl clock.tcl)
SLICE_ROUTE_INPUTS := build/aec_slice/cts/inputs.sha256 $(FLOW_COMMON) flow/common/route.tcl \
  $(addprefix flow/aec_slice/,setup.tcl route.tcl)
SLICE_FINAL_INPUTS := build/aec_slice/route/inputs.sha256 $(FLOW_COMMON) flow/common/route.tcl flow/common/stream.py \
  $(addprefix flow/aec_slice/,setup.tcl final.tcl)
SLICE_VIEWS_INPUTS := build/aec_slice/final/inputs.sha256 $(FLOW_COMMON) \
  $(addprefix flow/aec_slice/,setup.tcl abstract.tcl)

cts-slice: place-slice
	$(call pnr_stage,build/aec_slice/cts,$(SLICE_CTS_INPUTS),$(PNR) flow/aec_slice/clock.tcl)

route-slice: cts-slice
	$(call pnr_stage,build/aec_slice/route,$(SLICE_ROUTE_INPUTS),$(PNR_ROUTE) flow/aec_slice/route.tcl)

# The GDS is streamed by KLayout (STREAM_SLICE in mk/layout.mk) once the
# final database is written
final-slice: route-slice
	$(call pnr_stage,build/aec_slice/final,$(SLICE_FINAL_INPUTS),$(PNR) flow/aec_slice/final.tcl && $(STREAM_SLICE))

views-slice: final-slice
	$(call pnr_stage,build/aec_slice/views,$(SLICE_VIEWS_INPUTS),$(SLICE_VIEWS))

# TOP
# The top is built on the routed slice's abstract and timing views
TOP_FLOORPLAN_INPUTS := build/aec_top/synth/aec_top.v $(wildcard constraints/aec_top/*.sdc) \
  build/aec_slice/views/inputs.sha256 $(FLOW_COMMON) $(addprefix flow/aec_top/,setup.tcl floorplan.tcl pdn.tcl)
TOP_PLACE_INPUTS := build/aec_top/floorplan/inputs.sha256 $(FLOW_COMMON) \
  $(addprefix flow/aec_top/,setup.tcl place.tcl)
TOP_CTS_INPUTS := build/aec_top/place/inputs.sha256 $(FLOW_COMMON) flow/common/trunk.tcl \
  $(addprefix flow/aec_top/,setup.tcl clock.tcl)
TOP_ROUTE_INPUTS := build/aec_top/cts/inputs.sha256 $(FLOW_COMMON) flow/common/eco.tcl flow/common/route.tcl \
  flow/common/trunk.tcl \
  $(addprefix flow/aec_top/,setup.tcl route.tcl extract.tcl route_eco.tcl)
TOP_FINAL_INPUTS := build/aec_top/route/inputs.sha256 build/aec_slice/final/inputs.sha256 $(FLOW_COMMON) \
  flow/common/route.tcl flow/common/trunk.tcl flow/common/stream.py flow/common/unique_cells.py \
  $(addprefix flow/aec_top/,setup.tcl final.tcl extract.tcl report.tcl)

floorplan-top: synth-top views-slice
	$(call pnr_stage,build/aec_top/floorplan,$(TOP_FLOORPLAN_INPUTS),$(PNR) flow/aec_top/floorplan.tcl)

# The built top with its grid rebuilt from the current settings (make grid-trial)
.PHONY: grid-trial-top
grid-trial-top:
	mkdir -p build/grid
	$(PNR) flow/aec_top/grid_trial.tcl > build/grid/trial.log 2>&1

place-top: floorplan-top
	$(call pnr_stage,build/aec_top/place,$(TOP_PLACE_INPUTS),$(PNR) flow/aec_top/place.tcl)

cts-top: place-top
	$(call pnr_stage,build/aec_top/cts,$(TOP_CTS_INPUTS),$(PNR) flow/aec_top/clock.tcl)

# Detailed routing, then twice extraction and the ECO on extracted wires
TOP_ROUTE_ECO = AEC_STAGE=route $(PNR_EXTRACT) flow/aec_top/extract.tcl && $(PNR_ROUTE) flow/aec_top/route_eco.tcl
TOP_ROUTE = $(PNR_ROUTE) flow/aec_top/route.tcl && $(TOP_ROUTE_ECO) && $(TOP_ROUTE_ECO)

route-top: cts-top
	$(call pnr_stage,build/aec_top/route,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE))

# The slice's routed GDS goes into the top's (STREAM_TOP in mk/layout.mk)
TOP_FINAL = $(PNR) flow/aec_top/final.tcl && AEC_STAGE=final $(PNR_EXTRACT) flow/aec_top/extract.tcl && \
  $(PNR) flow/aec_top/report.tcl && $(STREAM_TOP)

final-top: route-top final-slice
	$(call pnr_stage,build/aec_top/final,$(TOP_FINAL_INPUTS),$(TOP_FINAL))

# ECO ON THE RELEASED TOP
# The router's netlist update finds the gates that bring the routed top to the patched RTL
# (tools/eco_patch.tcl). flow/aec_top_eco/apply.tcl makes them on the untouched routed database,
# and the frozen top's final stage, extraction and reports run on the result.
ECO_TOP := AEC_TOP_BUILD=build/aec_top_eco
TOP_ECO_PATCH_INPUTS := build/aec_top_eco/synth/aec_top.v build/aec_top/final/inputs.sha256 tools/eco_patch.tcl \
  $(FLOW_COMMON) flow/common/route.tcl flow/aec_top/setup.tcl
TOP_ECO_ROUTE_INPUTS := build/aec_top_eco/patch/inputs.sha256 $(FLOW_COMMON) flow/common/eco.tcl flow/common/route.tcl \
  flow/aec_top/setup.tcl flow/aec_top_eco/apply.tcl
TOP_ECO_FINAL_INPUTS := build/aec_top_eco/route/inputs.sha256 build/aec_slice/final/inputs.sha256 $(FLOW_COMMON) \
  flow/common/trunk.tcl flow/common/route.tcl flow/common/stream.py flow/common/unique_cells.py \
  $(addprefix flow/aec_top/,setup.tcl final.tcl extract.tcl report.tcl)
TOP_ECO_FINAL = $(ECO_TOP) $(PNR) flow/aec_top/final.tcl && $(ECO_TOP) AEC_STAGE=final $(PNR_EXTRACT) flow/aec_top/extract.tcl && \
  $(ECO_TOP) $(PNR) flow/aec_top/report.tcl && $(STREAM_TOP_ECO)

patch-top-eco: final-top synth-top-eco
	$(call pnr_stage,build/aec_top_eco/patch,$(TOP_ECO_PATCH_INPUTS),$(PNR) tools/eco_patch.tcl)

route-top-eco: patch-top-eco
	$(call pnr_stage,build/aec_top_eco/route,$(TOP_ECO_ROUTE_INPUTS),$(ECO_TOP) $(PNR_ROUTE) flow/aec_top_eco/apply.tcl)

final-top-eco: route-top-eco
	$(call pnr_stage,build/aec_top_eco/final,$(TOP_ECO_FINAL_INPUTS),$(TOP_ECO_FINAL))
