# HELD REGISTERS

HELD_DIR := build/held
HELD_NETLIST ?= build/aec_slice/synth/aec_slice.v
PYTHON ?= python3

.PHONY: held-registers held-registers-bad

held-registers:
	@mkdir -p $(HELD_DIR)
	$(PYTHON) scripts/held_registers.py $(HELD_NETLIST) --tsv $(HELD_DIR)/held_registers.tsv > $(HELD_DIR)/held_registers.rst
	@grep -E '^(all |Pay-off|Against|Run time)' $(HELD_DIR)/held_registers.rst

# Each broken copy must stop the script with a message that names the broken
# line. Arguments: case name, line number expected in the message.
define held_expect_failure
	@if $(PYTHON) scripts/held_registers.py $(HELD_DIR)/bad/$(1).v > $(HELD_DIR)/bad/$(1).log 2>&1; then \
	  echo "held-registers-bad: $(1) passed"; exit 1; \
	fi
	@grep -q "$(1).v:$(2): " $(HELD_DIR)/bad/$(1).log \
	  || { cat $(HELD_DIR)/bad/$(1).log; echo "held-registers-bad: $(1) failed without naming line $(2)"; exit 1; }
	@echo "held-registers-bad: $(1) failed as expected: $$(tail -1 $(HELD_DIR)/bad/$(1).log)"
endef

held-registers-bad:
	@mkdir -p $(HELD_DIR)/bad
	@line=$$(grep -n -m 1 '^  INVx1_ASAP7_75t_R ' $(HELD_NETLIST) | cut -d: -f1); \
	  sed "$${line}s/INVx1_ASAP7_75t_R/INVx1_ASAP7_75t_Q/" $(HELD_NETLIST) > $(HELD_DIR)/bad/unknown_cell.v; \
	  echo $$line > $(HELD_DIR)/bad/unknown_cell.line; \
	  line=$$(grep -n -m 1 '^    \.D(' $(HELD_NETLIST) | cut -d: -f1); \
	  sed "$${line}s/\.D(/.D((/" $(HELD_NETLIST) > $(HELD_DIR)/bad/garbled.v; \
	  echo $$line > $(HELD_DIR)/bad/garbled.line
	@printf 'module empty(a, y);\n  input a;\n  output y;\n  INVx1_ASAP7_75t_R _1_ (\n    .A(a),\n    .Y(y)\n  );\nendmodule\n' \
	  > $(HELD_DIR)/bad/no_flops.v
	$(call held_expect_failure,unknown_cell,$$(cat $(HELD_DIR)/bad/unknown_cell.line))
	$(call held_expect_failure,garbled,$$(cat $(HELD_DIR)/bad/garbled.line))
	@if $(PYTHON) scripts/held_registers.py $(HELD_DIR)/bad/no_flops.v > $(HELD_DIR)/bad/no_flops.log 2>&1; then \
	  echo "held-registers-bad: no_flops passed"; exit 1; \
	fi
	@grep -q 'no held register found' $(HELD_DIR)/bad/no_flops.log \
	  || { cat $(HELD_DIR)/bad/no_flops.log; echo "held-registers-bad: no_flops failed for another reason"; exit 1; }
	@echo "held-registers-bad: no_flops failed as expected: $$(tail -1 $(HELD_DIR)/bad/no_flops.log)"
