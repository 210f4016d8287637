# Velourite-LLX release 1.5: release 1.3's RTL with three link-layer faults
# mended, each by a patch of its own

# Patches in the order they apply
FIX_PATCHES ?= $(sort $(wildcard fixes/*.patch))

# Release 1.5's RTL: a copy of release 1.3's with the mends applied
RTL_1_5_DIR := build/rtl_1_5

.PHONY: rtl_1_5

rtl_1_5: $(RTL_1_5_DIR)/patched

$(RTL_1_5_DIR)/patched: $(RTL_1_3_DIR)/patched $(FIX_PATCHES)
	rm -rf $(RTL_1_5_DIR)
	mkdir -p $(RTL_1_5_DIR)
	cp -r $(RTL_1_3_DIR)/rtl $(RTL_1_5_DIR)/rtl
	for patch in $(FIX_PATCHES); do patch -p1 -s -d $(RTL_1_5_DIR) < $$patch || exit 1; done
	@echo "rtl 1.5: release 1.3's RTL with $(FIX_PATCHES) in $(RTL_1_5_DIR)/rtl"
	touch $@
