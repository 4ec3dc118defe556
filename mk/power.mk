# POWER ON THE SUSTAINED WORKLOAD
# The sign-off judges power and drop on the BIST run. These runs give each
# level's power on the testbench's workload run, the top with every slice at
# the slice's own workload figure.
POWER_DIR := build/power

.PHONY: power-workload power-workload-eco

power-workload:
	@mkdir -p $(POWER_DIR)
	signoff run signoff/aec_slice.workload.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/aec_slice.workload
	@python3 -c 'import json, sys; \
	  figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("# Written by make power-workload from the slice'"'"'s workload run; do not edit"); \
	  print("[power]"); print("macro_mw.aec_slice = %.3f" % figures["power_mw"])' \
	  build/signoff/aec_slice.workload/report.json > $(POWER_DIR)/slice_workload.toml
	@cat $(POWER_DIR)/slice_workload.toml
	signoff run signoff/aec_top.workload.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/aec_top.workload

# The ECO's top on the same workload, with every slice at the figure that
# make power-workload wrote from the slice's run
power-workload-eco:
	@test -s $(POWER_DIR)/slice_workload.toml || { echo "power-workload-eco: no $(POWER_DIR)/slice_workload.toml, run make power-workload first"; exit 1; }
	signoff run signoff/aec_top_eco.workload.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/aec_top_eco.workload
