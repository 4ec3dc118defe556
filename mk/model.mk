MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../model)
PYTHON ?= python3

.PHONY: cases model-check

cases:
	$(PYTHON) $(MODEL_DIR)/gen_cases.py

model-check:
	$(PYTHON) $(MODEL_DIR)/check_model.py
