# ------------------------------------------------------------------------------
# handoff.mk             Hand-off views of one revision
# ------------------------------------------------------------------------------

REVISION       ?= base
REVISION_BUILD ?= build
HANDOFF_DIR     = build/handoff/$(REVISION)
HANDOFF_LEVELS  = galeras_part galeras
HANDOFF_VIEWS   = .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc

# Files that a revision hands off beside its views: scripts keep their
# folders, reports are copied as they are
HANDOFF_SCRIPTS ?=
HANDOFF_EXTRAS  ?=

.PHONY: handoff handoff-levels-base handoff-levels-eco handoff-levels-metal

# ------------------------------------------------------------------------------
# Levels of each revision
# ------------------------------------------------------------------------------
# A revision NAME has a rule handoff-levels-NAME that leaves final.odb,
# final.gds and views/ up to date in REVISION_BUILD/galeras_part and
# REVISION_BUILD/galeras. The base revision takes both levels from the flow,
# whose digests rerun only the stages whose inputs have changed.
handoff-levels-base:
	@$(MAKE) --no-print-directory LEVEL=galeras_part THREADS=$(THREADS) final views
	@$(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) finish views

# The ECO revision (make handoff REVISION=eco) takes both levels from the ECO
# build folder, after the base's, and hands off beside them the ECO's scripts,
# its equivalence result, its count of moved and added cells and its power
# grid comparison.
ifeq ($(REVISION),eco)
REVISION_BUILD  = build/eco
HANDOFF_SCRIPTS = eco/galeras_part.patch flow/part/eco_logic.py flow/part/eco_place.py \
                  flow/part/eco_route.tcl flow/common/eco_route.tcl flow/part/extract.tcl \
                  flow/part/hold_eco.tcl
HANDOFF_EXTRAS  = build/eco/galeras_part/reports/eco_1_logic.txt \
                  build/eco/galeras_part/reports/eco_2_place.txt \
                  build/eco/galeras_part/reports/scan_chains.txt
# The equivalence result and the moved, added and resized cells, as the ECO
# partition's sign-off run reported them (make signoff runs it)
HANDOFF_SIGNOFF = build/signoff/galeras_part_eco/report.json
# The power grid and bank placements against the base (make eco-part)
HANDOFF_GRID    = build/eco/galeras_part/reports/grid.txt
endif
handoff-levels-eco: handoff-levels-base
	@$(MAKE) --no-print-directory THREADS=$(THREADS) eco-synth
	@$(MAKE) --no-print-directory LEVEL=galeras_part THREADS=$(THREADS) eco-part eco-views
	@$(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) eco-top eco-top-views

# The metal-only revision (make handoff REVISION=metal) takes the top from
# the metal build folder, after the base's, and the base partition, which the
# revision leaves untouched (a link to the base's folder). Beside them go the
# revision's patch and scripts and its report of spares used, nets rerouted,
# layers changed and timing before and after.
ifeq ($(REVISION),metal)
REVISION_BUILD  = build/metal
HANDOFF_SCRIPTS = eco/metal/galeras.patch flow/top/metal_eco.py flow/top/metal_route.tcl \
                  flow/common/eco_route.tcl flow/top/metal_timing.tcl flow/top/metal_report.py
HANDOFF_EXTRAS  = build/metal/galeras/reports/metal_eco.txt \
                  build/metal/galeras/reports/metal_1_logic.txt
endif
handoff-levels-metal: handoff-levels-base
	@$(MAKE) --no-print-directory THREADS=$(THREADS) metal-synth
	@$(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) metal-eco metal-eco-views
	@ln -sfn ../galeras_part build/metal/galeras_part

# ------------------------------------------------------------------------------
# Collection
# ------------------------------------------------------------------------------
# A view older than its level's database was not written from it, so the
# collection stops there. The views are then held against each other: pins,
# corner conditions, clock insertion by corner, and clocks and test controls
# of each mode.
handoff: handoff-levels-$(REVISION)
	@rm -rf $(HANDOFF_DIR)
	@set -e; for level in $(HANDOFF_LEVELS); do \
	    source=$(REVISION_BUILD)/$$level; \
	    mkdir -p $(HANDOFF_DIR)/$$level; \
	    for file in $$source/final.gds $(foreach view,$(HANDOFF_VIEWS),$$source/views/$${level}$(view)); do \
	        if [ ! -f $$file ]; then echo "handoff: $$file is missing"; exit 1; fi; \
	        if [ $$source/final.odb -nt $$file ]; then echo "handoff: $$file is older than $$source/final.odb"; exit 1; fi; \
	    done; \
	    cp $$source/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	    cp $(foreach view,$(HANDOFF_VIEWS),$$source/views/$${level}$(view)) $(HANDOFF_DIR)/$$level/; \
	done
	@$(if $(HANDOFF_SCRIPTS),cp --parents $(HANDOFF_SCRIPTS) $(HANDOFF_DIR)/)
	@$(if $(HANDOFF_EXTRAS),cp $(HANDOFF_EXTRAS) $(HANDOFF_DIR)/)
	@$(if $(HANDOFF_SIGNOFF),python3 tools/eco_result.py --grid $(HANDOFF_GRID) $(HANDOFF_SIGNOFF) > $(HANDOFF_DIR)/eco_result.txt)
	@python3 tools/check_handoff.py $(HANDOFF_DIR) > build/handoff/$(REVISION).check.log \
	    || { grep FAIL build/handoff/$(REVISION).check.log; exit 1; }
	@tail -n 1 build/handoff/$(REVISION).check.log
	@cd $(HANDOFF_DIR) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	@echo "handoff $(REVISION): $$(wc -l < $(HANDOFF_DIR)/MD5SUMS) files in $(HANDOFF_DIR)"
