# ------------------------------------------------------------------------------
# handoff.mk             Hand-off views of one revision
# ------------------------------------------------------------------------------

REVISION       ?= base
REVISION_BUILD ?= build
HANDOFF_DIR     = build/handoff/$(REVISION)
HANDOFF_LEVELS  = galeras_part galeras
HANDOFF_VIEWS   = .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc

# Files that a revision hands off beside its views, copied as they are
HANDOFF_EXTRAS ?=

.PHONY: handoff handoff-levels-base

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
	@$(if $(HANDOFF_EXTRAS),cp $(HANDOFF_EXTRAS) $(HANDOFF_DIR)/)
	@python3 tools/check_handoff.py $(HANDOFF_DIR) > build/handoff/$(REVISION).check.log \
	    || { grep FAIL build/handoff/$(REVISION).check.log; exit 1; }
	@tail -n 1 build/handoff/$(REVISION).check.log
	@cd $(HANDOFF_DIR) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	@echo "handoff $(REVISION): $$(wc -l < $(HANDOFF_DIR)/MD5SUMS) files in $(HANDOFF_DIR)"
