# TOP-LEVEL TESTBENCH

BENCH_DIR := build/bench
BENCH_THREADS ?= 2
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 1.25
XCHECK_RUNS := r5 r8

# Sources and runs as the sign-off command reads them from the design description, else the RTL folder
BENCH_DESIGN := designs/aec_top.json
BENCH_RUNS := $(shell python3 -c 'import json; \
  entries = json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]; \
  print(" ".join(entry.split("+test=")[1].split()[0] for entry in entries))' 2>/dev/null)
BENCH_RTL := $(shell python3 -c 'import glob, json, os; \
  files = json.load(open("$(BENCH_DESIGN)"))["files"]; \
  print(" ".join(path for entry in files for path in sorted(glob.glob(os.path.expandvars(entry)))))' 2>/dev/null)
BENCH_RTL := $(if $(BENCH_RTL),$(BENCH_RTL),$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) $(filter-out $(BENCH_RTL),$(sort $(wildcard tb/models/*.sv)))
BENCH_FILES := $(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
BENCH_FILES := $(if $(BENCH_FILES),$(BENCH_FILES),tb/aec_tb.sv)

# Checkers bound inside the design, which the sign-off bench may not hold
BENCH_CHECKS := tb/aec_router_step_check.sv

# The same options as the sign-off bench, so that a run here behaves as it does there
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j $(BENCH_THREADS)

.PHONY: bench bench-one xcheck xcheck-reset-rule-bad

$(BENCH_DIR)/obj/aec_tb: $(BENCH_SOURCES) $(BENCH_FILES) $(BENCH_CHECKS)
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module aec_tb --Mdir $(BENCH_DIR)/obj -o aec_tb $(BENCH_SOURCES) $(BENCH_FILES) $(BENCH_CHECKS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }
	@touch $@

# A run passes when BENCH PASS is its last line and nothing failed before it
define bench_run
	./$(BENCH_DIR)/obj/aec_tb +test=$(1) +seed=$(BENCH_SEED) +verilator+seed+$(BENCH_SEED) \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(1).log 2>&1; \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$(1).log); \
	verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $(BENCH_DIR)/$(1).log | grep -v '^- ' | tail -1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|Assertion failed|%Error' $(BENCH_DIR)/$(1).log; then \
	  echo "$(1): pass, $$seconds s"; \
	else \
	  echo "$(1): FAIL, $$seconds s"; \
	  grep -m 3 -E 'ERROR|Error|Assertion' $(BENCH_DIR)/$(1).log | sed 's/^/  /'; \
	  exit 1; \
	fi
endef

bench: $(BENCH_DIR)/obj/aec_tb
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_THREADS) -I {} $(MAKE) --no-print-directory bench-one RUN={} \
	  | tee $(BENCH_DIR)/summary.txt; \
	failed=$$(grep -c ': FAIL' $(BENCH_DIR)/summary.txt); \
	passed=$$(grep -c ': pass' $(BENCH_DIR)/summary.txt); \
	awk '/: (pass|FAIL)/ { sum += $$(NF - 1) } END { printf "bench: %.1f s of processor time\n", sum }' \
	  $(BENCH_DIR)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ] && [ $$passed -eq $(words $(BENCH_RUNS)) ]

bench-one: $(BENCH_DIR)/obj/aec_tb
	@$(call bench_run,$(RUN))

# FOUR-STATE POWER-UP (R5, R8)

$(BENCH_DIR)/xcheck.f: $(BENCH_SOURCES) tb/aec_x_tb.sv
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) tb/aec_x_tb.sv > $@

XCHECK_SIM = poppy sim -f $(BENCH_DIR)/xcheck.f --top aec_x_tb --seed $(BENCH_SEED) --timescale 1ns/1ps \
  --threads $(BENCH_THREADS)

xcheck: $(BENCH_DIR)/xcheck.f
	@failed=0; \
	for run in $(XCHECK_RUNS); do \
	  $(XCHECK_SIM) +test=$$run > $(BENCH_DIR)/x_$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(BENCH_DIR)/x_$$run.log | grep -qx 'BENCH PASS'; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL (exit $$status), log in $(BENCH_DIR)/x_$$run.log"; \
	    grep -m 5 -A 1 '^ERROR' $(BENCH_DIR)/x_$$run.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(XCHECK_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# R5 with rst_n released after four core edges and cfg_clk started only then, against the power-up
# reset rule. It must fail, and on the check of the core's configuration load.
xcheck-reset-rule-bad: $(BENCH_DIR)/xcheck.f
	@log=$(BENCH_DIR)/x_r5_early.log; \
	$(XCHECK_SIM) +test=r5_early > $$log 2>&1; \
	if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "xcheck-reset-rule-bad: the run passed"; exit 1; fi; \
	grep -q '^BENCH FAIL' $$log || { echo "xcheck-reset-rule-bad: the run gave no verdict, log in $$log"; exit 1; }; \
	grep -q 'configuration load select unknown' $$log \
	  || { echo "xcheck-reset-rule-bad: no failure of the load check, log in $$log"; exit 1; }; \
	echo "xcheck-reset-rule-bad: failed as expected, $$(grep -c 'configuration load select unknown' $$log) unknown load selects"
