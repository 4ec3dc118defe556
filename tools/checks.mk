# PROJECT CHECKS (laypnr, poppy)

CHECK_THREADS ?= 2
CHECK_SEED ?= 1

# The layout checks, clock figures, flat timing and the shift power estimate
# are OpenROAD Tcl, which the router runs as it is. Arguments: script.
check_layout = laypnr -exit -no_splash -threads $(CHECK_THREADS) $(1)

# Netlist simulations run in four states from an unknown start, on the kit's
# cell models with specify blocks off. A bench that calls $error or $fatal
# ends with exit 1.
# Arguments: file list, top module, plusargs file (may be empty).
check_simulate = poppy sim -f $(1) $(if $(3),-f $(3)) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# A constraint that matches nothing is only a warning to the router, so the
# logs of the timing checks are searched for one
CHECK_UNMATCHED := '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)'
