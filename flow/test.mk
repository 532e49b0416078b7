# ------------------------------------------------------------------------------
# test.mk                Checks run on every landing
# ------------------------------------------------------------------------------
# make test: the function checks of both levels in both revisions, the
# partition flow through placement with its checks, the early sign-off runs
# and the generators' own tests.  The groups run side by side; each writes
# build/ci/NAME.result.

CI_DIR  = build/ci
CI_JOBS = ci-function-part ci-function-top ci-flow ci-units ci-function-part-eco ci-function-top-eco \
          ci-function-top-metal

.PHONY: test ci-eco-rtl ci-metal-rtl $(CI_JOBS)

test:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j4 $(CI_JOBS) || true
	@python3 tools/ci_summary.py $(CI_DIR)

# $(call step,NAME,COMMAND): one line PASS or FAIL, the log kept
define step
	@echo "ci: $(1)"
	@if $(2) > $(CI_DIR)/$(1).log 2>&1; then \
	    echo "PASS $(1)" >> $(CI_DIR)/results.txt; \
	else \
	    echo "FAIL $(1) (log $(CI_DIR)/$(1).log)" >> $(CI_DIR)/results.txt; \
	    tail -n 25 $(CI_DIR)/$(1).log; \
	fi
endef

# Function: lock, design, bench, coverage and mutants at both levels. The list is a
# variable because call splits its arguments at commas.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-function-part:
	$(call step,function_part,signoff run signoff/galeras_part.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff_part)

ci-function-top:
	$(call step,function_top,signoff run signoff/galeras.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff_top)

# The same checks on the ECO revision. Both levels read the one patched copy,
# which is made once ahead of them.
ci-eco-rtl:
	$(call step,eco_rtl,$(MAKE) --no-print-directory eco-rtl)

ci-function-part-eco: ci-eco-rtl
	$(call step,function_part_eco,signoff run signoff/galeras_part_eco.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff_part_eco)

ci-function-top-eco: ci-eco-rtl
	$(call step,function_top_eco,signoff run signoff/galeras_eco.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff_top_eco)

# The same checks on the metal-only revision, whose top reads its own copy
ci-metal-rtl:
	$(call step,metal_rtl,$(MAKE) --no-print-directory metal-rtl)

ci-function-top-metal: ci-metal-rtl
	$(call step,function_top_metal,signoff run signoff/galeras_metal.toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/signoff_top_metal)

# Partition flow through placement, then the early runs of both levels. The
# top's netlist black-boxes the partition, so it needs no partition views.
ci-flow:
	$(call step,flow_part,$(MAKE) --no-print-directory LEVEL=galeras_part THREADS=4 ci)
	$(call step,early_part,signoff run signoff/galeras_part.toml --early build/galeras_part/3_place.odb --out $(CI_DIR)/early_part)
	$(call step,synth_top,$(MAKE) --no-print-directory LEVEL=galeras THREADS=4 build/galeras/synth.v)
	$(call step,early_top,signoff run signoff/galeras.toml --early build/galeras/synth.v --out $(CI_DIR)/early_top)

# Generators and the project's own scripts
ci-units:
	$(call step,memgen,python3 tests/memgen_test.py)
	$(call step,model,python3 model/galeras_model.py --check)
	$(call step,handoff_check,python3 tests/handoff_check_test.py)
	$(call step,grid_compare,python3 tests/grid_compare_test.py)
	$(call step,model_eco,python3 model/galeras_model.py --check --revision eco)
	$(call step,model_metal,python3 model/galeras_model.py --check --revision metal)
