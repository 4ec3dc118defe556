# EQUIVALENCE OF NETLISTS TO THE RTL (eqcheck)

EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_HOLD := scan_en=0 test_mode=0
EQUIV_SLICE_SYNTH ?= build/aec_slice/synth
EQUIV_SLICE_PLACE ?= build/aec_slice/place
EQUIV_TOP_SYNTH ?= build/aec_top/synth

# eqcheck refuses a path through a symbolic link, and build/ is one
EQUIV_DIR := $(shell readlink -f build)/equiv

EQUIV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(sort $(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_NLDM)/$(macro).lib)

# Arguments: level, and the tree that holds its sources when it is not this one
equiv_rtl = $(shell cd $(or $(2),.) && python3 -c 'import glob, json, os, sys; files = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(path for entry in files for path in sorted(glob.glob(os.path.expandvars(entry)))))' designs/$(1).json)

# The checker reads its inputs only from a folder below the one it runs in, so each
# check gets its own folder with in/ below it.
# Arguments: check folder, level, netlist, synthesis stages, outputs left out, blocks kept as boxes,
# tree of the RTL when it is not this one.
define equiv_prepare
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "$(notdir $(1)): reference of $(2) from the RTL"
	@cd $(or $(7),.) && gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(6)) \
	  $(addprefix --remove-port ,$(5)) --threads $(EQUIV_THREADS) --findings $(1)/in/findings.txt \
	  -o $(1)/in/ref.v $(call equiv_rtl,$(2),$(7)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@python3 tools/equiv/copy_netlist.py --top $(2) $(addprefix --port ,$(5)) $(3) $(1)/in/netlist.v
	@cp -r $(4) $(1)/in/stages
	@python3 tools/equiv/write_job.py --design designs/$(2).json $(addprefix --hold ,$(EQUIV_HOLD)) \
	  --hints in/stages --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) -o $(1)/job.yaml $(EQUIV_LIBS)
endef

# Only exit 0 is a proof. Exit 2 (no answer within the budget) fails like a difference.
# Arguments: check folder, expected exit code.
define equiv_run
	@cd $(1) || exit 1; \
	start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	echo $$status > exit_code; \
	echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s, report in $(1)/report.json"; \
	grep -m 1 'Verdict:' eqcheck.out | sed 's/.*Verdict: /  /'; \
	grep -m 4 -E 'Found difference for|diagnosis: suspect' eqcheck.out | sed 's/.*\] /  /'; \
	[ $$status -eq $(2) ]
endef

.PHONY: equiv-synth-slice equiv-place-slice equiv-bad-slice equiv-synth-top equiv-release-slice \
  equiv-release-slice-bad

# SLICE
EQUIV_SLICE_STAGES = $(EQUIV_SLICE_SYNTH)/stages
EQUIV_SLICE_PLACED = $(EQUIV_SLICE_PLACE)/aec_slice.v

equiv-synth-slice: $(EQUIV_SLICE_SYNTH)/aec_slice.v
	$(call equiv_prepare,$(EQUIV_DIR)/synth_slice,aec_slice,$<,$(EQUIV_SLICE_STAGES),,)
	$(call equiv_run,$(EQUIV_DIR)/synth_slice,0)

# The RTL ties scan_out low and the stitched chains drive it, so the port is left out of both designs.
# The rest is compared in functional mode, with scan_en and test_mode held low.
equiv-place-slice: place-slice
	$(call equiv_prepare,$(EQUIV_DIR)/place_slice,aec_slice,$(EQUIV_SLICE_PLACED),$(EQUIV_SLICE_STAGES),scan_out,)
	$(call equiv_run,$(EQUIV_DIR)/place_slice,0)

# One gate of the placed netlist is changed, and the check has to find it (exit 1)
equiv-bad-slice: place-slice
	$(call equiv_prepare,$(EQUIV_DIR)/bad_slice,aec_slice,$(EQUIV_SLICE_PLACED),$(EQUIV_SLICE_STAGES),scan_out,)
	@python3 tools/equiv/damage.py --cell AND2x2 --into OR2x2 $(EQUIV_DIR)/bad_slice/in/netlist.v \
	  $(EQUIV_DIR)/bad_slice/in/damaged.v
	@mv $(EQUIV_DIR)/bad_slice/in/damaged.v $(EQUIV_DIR)/bad_slice/in/netlist.v
	$(call equiv_run,$(EQUIV_DIR)/bad_slice,1)

# TOP
# The slices are compared at their pins, as black boxes
equiv-synth-top: $(EQUIV_TOP_SYNTH)/aec_top.v
	$(call equiv_prepare,$(EQUIV_DIR)/synth_top,aec_top,$<,$(EQUIV_TOP_SYNTH)/stages,,aec_slice)
	$(call equiv_run,$(EQUIV_DIR)/synth_top,0)

# RELEASE
# Today's slice against the slice of a release. The release is taken from its tag into build/ and
# synthesized there by its own script. In one step the checker found no relation between the
# registers of the release RTL and today's netlist (exit 2), so the proof is a chain of checks in
# mode replace:
#   release RTL <- release netlist <- today's netlist -> today's RTL (equiv-synth-slice)
# Each power-up of today's netlist then acts as one of the release RTL.
EQUIV_RELEASE ?= v1.1
EQUIV_RELEASE_TREE = $(shell readlink -f build)/release/$(EQUIV_RELEASE)
EQUIV_RELEASE_SYNTH = $(EQUIV_RELEASE_TREE)/synth

$(EQUIV_RELEASE_SYNTH)/aec_slice.v:
	rm -rf $(EQUIV_RELEASE_TREE)
	mkdir -p $(EQUIV_RELEASE_SYNTH)
	git archive $(EQUIV_RELEASE) rtl designs/aec_slice.json tools/synth.tcl constraints/aec_slice \
	  | tar -x -C $(EQUIV_RELEASE_TREE)
	cd $(EQUIV_RELEASE_TREE) && FLOW_HOME=$(FLOW_HOME) SYNTH_TOP=aec_slice SYNTH_OUT=$(EQUIV_RELEASE_SYNTH) \
	  SYNTH_BLACKBOX= SYNTH_PARAMETERS= SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn --run-record $(EQUIV_RELEASE_SYNTH)/run.json tools/synth.tcl > $(EQUIV_RELEASE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_RELEASE_SYNTH)/synth.log; exit 1; }

# The release netlist is the golden here, so the job has no reference and no word cells.
# Arguments: check folder, netlist.
define equiv_prepare_release
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "$(notdir $(1)): netlist of release $(EQUIV_RELEASE) as the golden"
	@python3 tools/equiv/copy_netlist.py --top aec_slice --port scan_out $(EQUIV_RELEASE_SYNTH)/aec_slice.v \
	  $(1)/in/release.v
	@python3 tools/equiv/copy_netlist.py --top aec_slice --port scan_out $(2) $(1)/in/netlist.v
	@cp -r $(EQUIV_RELEASE_SYNTH)/stages $(1)/in/release_stages
	@cp -r $(EQUIV_SLICE_STAGES) $(1)/in/stages
	@python3 tools/equiv/write_job.py --design designs/aec_slice.json --golden-netlist in/release.v \
	  $(addprefix --hold ,$(EQUIV_HOLD)) --hints in/release_stages --hints in/stages \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) -o $(1)/job.yaml $(EQUIV_LIBS)
endef

equiv-release-slice: equiv-synth-slice $(EQUIV_RELEASE_SYNTH)/aec_slice.v
	$(call equiv_prepare,$(EQUIV_DIR)/release_rtl,aec_slice,$(EQUIV_RELEASE_SYNTH)/aec_slice.v, \
	  $(EQUIV_RELEASE_SYNTH)/stages,scan_out,,$(EQUIV_RELEASE_TREE))
	$(call equiv_run,$(EQUIV_DIR)/release_rtl,0)
	$(call equiv_prepare_release,$(EQUIV_DIR)/release_netlist,$(EQUIV_SLICE_SYNTH)/aec_slice.v)
	$(call equiv_run,$(EQUIV_DIR)/release_netlist,0)

# The result unit's word counter takes the enable of its data register, so it counts when read data
# returns instead of when a word is granted. The check has to find it (exit 1).
# A Gram bank of the solver given its neighbour's enable ended without an answer (exit 2) in 466 s.
equiv-release-slice-bad: $(EQUIV_SLICE_SYNTH)/aec_slice.v $(EQUIV_RELEASE_SYNTH)/aec_slice.v
	$(call equiv_prepare_release,$(EQUIV_DIR)/release_bad,$(EQUIV_SLICE_SYNTH)/aec_slice.v)
	@python3 tools/equiv/move_enable.py --gate u_result.u_gate_word.u_icg \
	  --like u_result.u_gate_data.u_icg $(EQUIV_DIR)/release_bad/in/netlist.v \
	  $(EQUIV_DIR)/release_bad/in/damaged.v
	@mv $(EQUIV_DIR)/release_bad/in/damaged.v $(EQUIV_DIR)/release_bad/in/netlist.v
	$(call equiv_run,$(EQUIV_DIR)/release_bad,1)
