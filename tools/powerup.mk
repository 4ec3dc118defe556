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

.PHONY: powerup-eco powerup-release xcheck-eco powerup-rule powerup-stuck powerup-stuck-bad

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

# Stuck-at faults on the ECO's four flops, which scan leaves out: each is held at 0 and at 1 in turn, and
# every power-up run is made with it. A fault is detected when at least one run fails. The bad input is
# the fault-free bench, which no run must detect.
POWERUP_STUCK_BENCH := eco/tb/eco_stuck_tb.sv
POWERUP_STUCK_FAULTS ?= cfg_meta0 cfg_meta1 cfg_q0 cfg_q1 core_meta0 core_meta1 core_q0 core_q1
POWERUP_STUCK_DIR ?= $(POWERUP_DIR)/stuck

powerup-stuck: eco-rtl
	@mkdir -p $(POWERUP_STUCK_DIR)
	@printf '%s\n' $(POWERUP_ECO_SOURCES) $(POWERUP_BENCH) $(POWERUP_STUCK_BENCH) > $(POWERUP_STUCK_DIR)/stuck.f
	@rm -f $(POWERUP_STUCK_DIR)/summary.txt
	@for fault in $(POWERUP_STUCK_FAULTS); do \
	  mkdir -p $(POWERUP_STUCK_DIR)/$$fault; \
	  export POWERUP_PLUSARGS=+stuck=$$fault; $(call powerup_runs,pass,$(POWERUP_STUCK_DIR)/stuck.f,eco_stuck_tb,$(POWERUP_STUCK_DIR)/$$fault,$(POWERUP_RUNS)) \
	    > $(POWERUP_STUCK_DIR)/$$fault/summary.txt; \
	  ran=$$(grep -cE ': (pass|FAIL)' $(POWERUP_STUCK_DIR)/$$fault/summary.txt); \
	  failed=$$(grep -E ': FAIL' $(POWERUP_STUCK_DIR)/$$fault/summary.txt | cut -d: -f1 | sort | tr '\n' ' '); \
	  named=$$(grep -l "^eco_stuck_tb: fault $$fault$$" $(POWERUP_STUCK_DIR)/$$fault/*.log | wc -l); \
	  if [ $$ran -ne $(words $(POWERUP_RUNS)) ] || [ $$named -ne $$ran ]; then \
	    echo "$$fault: $$ran of $(words $(POWERUP_RUNS)) runs gave a result, $$named with the fault in place, see $(POWERUP_STUCK_DIR)/$$fault"; \
	  elif [ -n "$$failed" ]; then \
	    echo "$$fault: detected by $$(echo $$failed | wc -w) of $$ran runs: $$failed"; \
	  else \
	    echo "$$fault: NOT DETECTED by any of $$ran runs"; \
	  fi | tee -a $(POWERUP_STUCK_DIR)/summary.txt; \
	done
	@total=$(words $(POWERUP_STUCK_FAULTS)); detected=$$(grep -c ': detected by' $(POWERUP_STUCK_DIR)/summary.txt); \
	echo "$$detected of $$total stuck-at faults detected"; [ $$detected -eq $$total ]

powerup-stuck-bad:
	@if $(MAKE) --no-print-directory powerup-stuck POWERUP_STUCK_FAULTS=none POWERUP_STUCK_DIR=$(POWERUP_DIR)/stuck_bad \
	  > $(POWERUP_DIR)/stuck_bad.log 2>&1; then echo "powerup-stuck-bad: the fault-free bench was detected"; exit 1; fi
	@grep -q '^none: NOT DETECTED by any of $(words $(POWERUP_RUNS)) runs' $(POWERUP_DIR)/stuck_bad.log || \
	  { echo "powerup-stuck-bad: failed, but not as a fault that no run detects, log in $(POWERUP_DIR)/stuck_bad.log"; exit 1; }
	@echo "powerup-stuck-bad: failed as expected"
