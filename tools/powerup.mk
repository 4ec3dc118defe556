# POWER-UP RUNS OF THE REGISTER PORT'S RESET ECO

POWERUP_DIR := build/powerup
POWERUP_BENCH := eco/tb/aec_powerup_tb.sv
POWERUP_SEED ?= 1

# Each simulation keeps about two cores busy, so two run side by side to stay within four threads
POWERUP_JOBS ?= 2

# Runs that release 1.2 fails on a power-up check, and runs that pass on both RTLs
POWERUP_FAULT_RUNS := core_first_cfg_late core_first_cfg_later overlap_core_first cfg_first_core_late \
  tap_read_core_late ts_request1
POWERUP_CLEAN_RUNS := overlap_core_first_one overlap_cfg_first trst_first_tck trst_last_tck trst_first_idle \
  trst_last_idle first_cycle_write first_cycle_write_core_first ts_request0 ts_cfg_first_ack1 ts_cfg_first_ack0
POWERUP_RUNS := $(POWERUP_FAULT_RUNS) $(POWERUP_CLEAN_RUNS)

# Sources in the design description's order (sim.mk), the patched copy in place of rtl/
POWERUP_RELEASE_SOURCES = $(BENCH_SOURCES)
POWERUP_ECO_SOURCES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(BENCH_SOURCES))

POWERUP_RUN := tools/powerup_run.sh

.PHONY: powerup-eco powerup-release xcheck-eco powerup-rule

# $(1) expectation, $(2) file list, $(3) top, $(4) log folder, $(5) runs
define powerup_runs
	printf '%s\n' $(5) | xargs -P $(POWERUP_JOBS) -I {} $(POWERUP_RUN) $(1) $(2) $(3) {} $(4)/{}.log $(POWERUP_SEED)
endef

# $(1) summary, $(2) number of runs
define powerup_verdict
	good=$$(grep -cE ': (pass,|failed as expected,)' $(1)); \
	bad=$$(( $(2) - good )); \
	echo "$$good passed, $$bad failed"; \
	[ $$bad -eq 0 ]
endef

powerup-eco: eco-rtl
	@mkdir -p $(POWERUP_DIR)/eco
	@printf '%s\n' $(POWERUP_ECO_SOURCES) $(POWERUP_BENCH) > $(POWERUP_DIR)/eco.f
	@grep -q '^$(ECO_RTL_DIR)/aec_top.sv$$' $(POWERUP_DIR)/eco.f || { echo "powerup-eco: no patched aec_top.sv in the sources"; exit 1; }
	@$(call powerup_runs,pass,$(POWERUP_DIR)/eco.f,aec_powerup_tb,$(POWERUP_DIR)/eco,$(POWERUP_RUNS)) \
	  | tee $(POWERUP_DIR)/eco/summary.txt; \
	$(call powerup_verdict,$(POWERUP_DIR)/eco/summary.txt,$(words $(POWERUP_RUNS)))

# The fault runs must fail on release 1.2 and the others pass, and so must the four-state run that breaks
# the old power-up rule
powerup-release:
	@mkdir -p $(POWERUP_DIR)/release
	@printf '%s\n' $(POWERUP_RELEASE_SOURCES) $(POWERUP_BENCH) > $(POWERUP_DIR)/release.f
	@grep -q '^rtl/aec_top.sv$$' $(POWERUP_DIR)/release.f || { echo "powerup-release: no rtl/aec_top.sv in the sources"; exit 1; }
	@{ $(call powerup_runs,fault,$(POWERUP_DIR)/release.f,aec_powerup_tb,$(POWERUP_DIR)/release,$(POWERUP_FAULT_RUNS)); \
	  $(call powerup_runs,pass,$(POWERUP_DIR)/release.f,aec_powerup_tb,$(POWERUP_DIR)/release,$(POWERUP_CLEAN_RUNS)); \
	  if $(MAKE) --no-print-directory xcheck-reset-rule-bad > $(POWERUP_DIR)/release/r5_early.txt 2>&1; then \
	    echo "r5_early: failed as expected, $$(tail -1 $(POWERUP_DIR)/release/r5_early.txt)"; \
	  else \
	    echo "r5_early: $$(tail -1 $(POWERUP_DIR)/release/r5_early.txt)"; \
	  fi; } | tee $(POWERUP_DIR)/release/summary.txt; \
	$(call powerup_verdict,$(POWERUP_DIR)/release/summary.txt,$$(( $(words $(POWERUP_RUNS)) + 1 )))

# The four-state reset runs of the release bench on the patched RTL. r5_early breaks the old rule, which
# the patch drops, so it must pass too.
XCHECK_ECO_RUNS := $(XCHECK_RUNS) r5_early

xcheck-eco: eco-rtl
	@mkdir -p $(POWERUP_DIR)/xcheck
	@printf '%s\n' $(POWERUP_ECO_SOURCES) tb/aec_x_tb.sv > $(POWERUP_DIR)/xcheck.f
	@grep -q '^$(ECO_RTL_DIR)/aec_top.sv$$' $(POWERUP_DIR)/xcheck.f || { echo "xcheck-eco: no patched aec_top.sv in the sources"; exit 1; }
	@$(call powerup_runs,pass,$(POWERUP_DIR)/xcheck.f,aec_x_tb,$(POWERUP_DIR)/xcheck,r5 r8 r5_early) \
	  | tee $(POWERUP_DIR)/xcheck/summary.txt; \
	$(call powerup_verdict,$(POWERUP_DIR)/xcheck/summary.txt,3)

# The limits of the patched RTL that its review found, on the review bench. The resets must overlap at
# power-up: a core released before cfg_rst_n is first asserted loads a configuration that nobody wrote
# (core_then_cfg, ts_core_then_cfg). A core reset shorter than a cfg_clk period can pass the source side
# unseen (short_core_reset). These three must fail, and the overlapping and long cases pass.
POWERUP_RULE_BENCH := eco/tb/review_reset_order_tb.sv
POWERUP_RULE_LIMITS := core_then_cfg ts_core_then_cfg short_core_reset
POWERUP_RULE_CLEAN := overlap ts_overlap long_core_reset

powerup-rule: eco-rtl
	@mkdir -p $(POWERUP_DIR)/rule
	@printf '%s\n' $(POWERUP_ECO_SOURCES) $(POWERUP_RULE_BENCH) > $(POWERUP_DIR)/rule.f
	@{ $(call powerup_runs,fault,$(POWERUP_DIR)/rule.f,review_reset_order_tb,$(POWERUP_DIR)/rule,$(POWERUP_RULE_LIMITS)); \
	  $(call powerup_runs,pass,$(POWERUP_DIR)/rule.f,review_reset_order_tb,$(POWERUP_DIR)/rule,$(POWERUP_RULE_CLEAN)); \
	  } | tee $(POWERUP_DIR)/rule/summary.txt; \
	$(call powerup_verdict,$(POWERUP_DIR)/rule/summary.txt,$(words $(POWERUP_RULE_LIMITS) $(POWERUP_RULE_CLEAN)))
