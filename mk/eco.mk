# ECO ON THE RELEASED TOP
# The frozen RTL stays in rtl/. The ECO's RTL is a copy with the patch applied.
ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_PATCH := eco/rtl.patch

.PHONY: eco-rtl

eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/patched: $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	sha256sum $(ECO_PATCH) > $@
