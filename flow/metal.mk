# ------------------------------------------------------------------------------
# metal.mk               Metal-only revision: patched copy and top synthesis
# ------------------------------------------------------------------------------

METAL_DIR     = build/metal
METAL_PATCHES = eco/metal/galeras.patch eco/metal/galeras_tb.patch

# The top's RTL as listed for sign-off: its own units from the copy, the
# partition's from rtl/, and the bank's model, as the base top's synthesis
# reads them
METAL_TOP_RTL := $(shell python3 -c 'import json; \
    top = json.load(open("designs/galeras_metal.json"))["files"]; \
    print(" ".join(f for f in top if f.startswith(("rtl/", "build/metal/rtl/")) or f == "models/sram2p_128x64_bm.v"))' 2>/dev/null)

.PHONY: metal-rtl metal-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# rtl/ and tb/ stay as frozen. A hunk that no longer fits exactly stops the
# build.
metal-rtl: $(METAL_DIR)/patched

$(METAL_DIR)/patched: $(wildcard rtl/*.sv) tb/galeras_tb.sv $(METAL_PATCHES)
	@rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb $@
	@mkdir -p $(METAL_DIR)
	cp -r rtl tb $(METAL_DIR)/
	@for patch in $(METAL_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(METAL_DIR) < $$patch || exit 1; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# The base top's synthesis stage, with its build folder and RTL list pointed
# at the copy. The partitions stay black boxes.
metal-synth: $(METAL_DIR)/patched
	@test -n "$(METAL_TOP_RTL)" || { echo "metal-synth: no RTL list in designs/galeras_metal.json"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) \
	    BUILD_DIR=$(METAL_DIR)/galeras RTL_FILES="$(METAL_TOP_RTL)" $(METAL_DIR)/galeras/synth.v
