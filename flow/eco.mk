# ------------------------------------------------------------------------------
# eco.mk                 Functional ECO revision: patched copy and synthesis
# ------------------------------------------------------------------------------

ECO_DIR     = build/eco
ECO_PATCHES = eco/galeras_part.patch eco/galeras_tb.patch

# Partition RTL of the ECO revision as listed for sign-off, without the bank's
# simulation model
ECO_PART_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/galeras_part_eco.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)

.PHONY: eco-rtl eco-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# rtl/ and tb/ stay as frozen. The copy is made again whenever either or a
# patch changes, and a hunk that no longer fits exactly stops the build.
eco-rtl: $(ECO_DIR)/patched

$(ECO_DIR)/patched: $(wildcard rtl/*.sv) tb/galeras_tb.sv $(ECO_PATCHES)
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	@mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched partition
# ------------------------------------------------------------------------------
# The base partition's synthesis stage, with its build folder and RTL list
# pointed at the copy
eco-synth: $(ECO_DIR)/patched
	@test -n "$(ECO_PART_RTL)" || { echo "eco-synth: no RTL list in designs/galeras_part_eco.json"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=galeras_part THREADS=$(THREADS) \
	    BUILD_DIR=$(ECO_DIR)/galeras_part RTL_FILES="$(ECO_PART_RTL)" $(ECO_DIR)/galeras_part/synth.v
