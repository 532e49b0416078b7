# ------------------------------------------------------------------------------
# checks.mk              Project checks beside the sign-off command
# ------------------------------------------------------------------------------

# Databases and netlists of this stage are checked. Before routing, use
# CHECK_STAGE=3_place: flat timing then runs on placed netlists with ideal
# clocks and no parasitics.
CHECK_STAGE      ?= final
CHECK_TEST_STAGE ?= 3_place
CHECK_TEST_ONLY  ?= scan,x,flat,targets
CHECK_LOGS        = build/checks/logs

.PHONY: checks check-scan check-x check-flat check-targets check-spares check-tests check-revisions hold-trace clock-arrivals port-leaves-trial partition-branch-trial

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
# $(call scan_shift,LEVEL): the top's run takes each partition from its own
# netlist.
define scan_shift
set -o pipefail; python3 tools/scan_shift.py --level $(1) --database build/$(1)/$(CHECK_STAGE).odb \
    $(if $(filter galeras,$(1)),--part-database build/galeras_part/$(CHECK_STAGE).odb) \
    | tee $(CHECK_LOGS)/scan_$(1).log
endef

reset_x_sim = set -o pipefail; python3 tools/reset_x_sim.py | tee $(CHECK_LOGS)/reset_x.log

flat_timing = set -o pipefail; python3 tools/flat_timing.py --threads $(THREADS) \
    $(if $(filter final,$(CHECK_STAGE)),,--placed $(CHECK_STAGE)) | tee $(CHECK_LOGS)/flat_timing.log

# Spares of each final database against the insertion record of its base
SPARE_DATABASES = galeras_part:build/galeras_part galeras:build/galeras galeras_part:build/eco/galeras_part
define spare_checks
set -o pipefail; status=0; count=0; for pair in $(SPARE_DATABASES); do \
    base=build/$${pair%%:*}/reports; count=$$((count + 1)); \
    $(OPENROAD_PYTHON) tools/check_spares.py --places $$base/spare_places.json $$base/spares.json \
        $${pair#*:}/$(CHECK_STAGE).odb 2>&1 | grep -v "ORD-0039" || status=1; \
done > $(CHECK_LOGS)/spares.log; \
if [ $$status = 0 ]; then echo "PASS: spares unchanged in $$count databases"; else echo "FAIL: spares"; fi \
    | tee -a $(CHECK_LOGS)/spares.log
endef
check_targets = set -o pipefail; $(OPENROAD_PYTHON) tools/check_targets.py --stage $(CHECK_STAGE) 2>&1 \
    | grep -v "ORD-0039" | tee $(CHECK_LOGS)/targets.log

# ------------------------------------------------------------------------------
# Commands for the ECO and metal-only revisions
# ------------------------------------------------------------------------------
# The revisions exist only as routed databases, so their scan shift reads
# final.odb whatever CHECK_STAGE is, and their flat timing the netlists and
# parasitics of their own sign-off runs. Each tool takes the databases, chain
# reports and sign-off folders of the revision from its own tables.
# $(call revision_scan,REVISION,LEVEL)
define revision_scan
set -o pipefail; python3 tools/scan_shift.py --revision $(1) --level $(2) | tee $(CHECK_LOGS)/scan_$(1)_$(2).log
endef

# $(call revision_x,REVISION): the patched copy is brought up to date first
# (make eco-rtl or make metal-rtl), so that the run never reads a stale copy.
define revision_x
set -o pipefail; if $(MAKE) --no-print-directory $(1)-rtl > $(CHECK_LOGS)/$(1)_rtl.log 2>&1; then \
    python3 tools/reset_x_sim.py --revision $(1); \
else \
    echo "FAIL: X simulation, $(1) revision could not run: make $(1)-rtl failed (log $(CHECK_LOGS)/$(1)_rtl.log)"; \
    false; \
fi | tee $(CHECK_LOGS)/reset_x_$(1).log
endef

# $(call revision_flat,REVISION)
revision_flat = set -o pipefail; python3 tools/flat_timing.py --revision $(1) --threads $(THREADS) \
    | tee $(CHECK_LOGS)/flat_timing_$(1).log

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
check-scan:
	@mkdir -p $(CHECK_LOGS)
	@$(call scan_shift,$(LEVEL))

check-x:
	@mkdir -p $(CHECK_LOGS)
	@$(reset_x_sim)

check-flat:
	@mkdir -p $(CHECK_LOGS)
	@$(flat_timing)

check-targets:
	@mkdir -p $(CHECK_LOGS)
	@$(check_targets)

check-spares:
	@mkdir -p $(CHECK_LOGS)
	@$(spare_checks)

# Every check of the ECO and metal-only revisions, with their verdicts
REVISION_CHECK_NAMES = scan_eco_galeras_part scan_eco_galeras scan_metal_galeras reset_x_eco reset_x_metal \
                       flat_timing_eco flat_timing_metal
check-revisions:
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(addprefix $(CHECK_LOGS)/,$(addsuffix .log,$(REVISION_CHECK_NAMES)))
	-@$(call revision_scan,eco,galeras_part)
	-@$(call revision_scan,eco,galeras)
	-@$(call revision_scan,metal,galeras)
	-@$(call revision_x,eco)
	-@$(call revision_x,metal)
	-@$(call revision_flat,eco)
	-@$(call revision_flat,metal)
	@$(call check_verdicts,$(REVISION_CHECK_NAMES))

check-tests:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; python3 tests/checks_test.py --stage $(CHECK_TEST_STAGE) --only $(CHECK_TEST_ONLY) | tee $(CHECK_LOGS)/checks_test.log

# ------------------------------------------------------------------------------
# Measurements for the run records
# ------------------------------------------------------------------------------
# make hold-trace: the hold buffers of both levels' databases by what they
# end on (tools/hold_trace.py), with one row a buffer in build/checks/.
# make LEVEL=... clock-arrivals CORNER=SS: late clock arrivals at partition
# and SRAM clock pins, leaves and registers of one level at one corner, in a
# session of its own (tools/clock_arrivals.tcl; LEAVES=1 lists every leaf).
CORNER ?= SS
hold-trace:
	@mkdir -p $(CHECK_LOGS)
	@set -eo pipefail; for level in galeras_part galeras; do \
	    $(OPENROAD_PYTHON) tools/hold_trace.py --label $$level --csv build/checks/hold_$$level.csv \
	        build/$$level/$(CHECK_STAGE).odb 2>&1 | grep -v "ORD-0039" | tee $(CHECK_LOGS)/hold_$$level.log; \
	done

clock-arrivals:
	@mkdir -p $(CHECK_LOGS)
	@set -o pipefail; env CORNER=$(CORNER) $(OPENROAD) tools/clock_arrivals.tcl 2>&1 \
	    | tee $(CHECK_LOGS)/clock_arrivals_$(DESIGN)_$(CORNER).log | grep -v "^\[" ; \
	    tail -n 1 $(CHECK_LOGS)/clock_arrivals_$(DESIGN)_$(CORNER).log | grep -q "^PASS"

# make LEVEL=galeras_part port-leaves-trial: the trial of run 021, which moves
# the partition's port input registers onto leaves of their own and repeats
# the rest of the clock tree stage (tools/port_leaves_trial.tcl), on
# build/galeras_part/4_1_tree.odb, into build/trials/port_leaves. The flow
# does not use it.
PORT_LEAF_FANOUTS ?= 16 20 24 30
TRIAL_DIR = build/trials/port_leaves
port-leaves-trial:
	@test "$(LEVEL)" = galeras_part || { echo "port-leaves-trial: LEVEL=galeras_part only"; exit 1; }
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/reports
	@set -o pipefail; env BUILD_DIR=$(TRIAL_DIR) TRIAL_TREE=build/galeras_part/4_1_tree.odb \
	    PORT_LEAF_FANOUTS="$(PORT_LEAF_FANOUTS)" $(OPENROAD) tools/port_leaves_trial.tcl \
	    > $(TRIAL_DIR)/trial.log 2>&1 || { tail -n 20 $(TRIAL_DIR)/trial.log; exit 1; }
	@grep -E "^port branch" $(TRIAL_DIR)/trial.log
	@tail -n 4 $(TRIAL_DIR)/reports/clock_tree.txt

# make LEVEL=galeras partition-branch-trial: the trial of run 021 with a faster
# clock branch to the partitions (tools/partition_branch_trial.tcl): the top's
# clock tree stage on a copy of build/galeras/3_place.odb, in
# build/trials/partition_branch. The flow does not use it.
BRANCH_TRIAL_DIR = build/trials/partition_branch
partition-branch-trial:
	@test "$(LEVEL)" = galeras || { echo "partition-branch-trial: LEVEL=galeras only"; exit 1; }
	@rm -rf $(BRANCH_TRIAL_DIR) && mkdir -p $(BRANCH_TRIAL_DIR)/reports
	@cp build/galeras/3_place.odb $(BRANCH_TRIAL_DIR)/
	@set -o pipefail; env BUILD_DIR=$(BRANCH_TRIAL_DIR) $(OPENROAD) tools/partition_branch_trial.tcl \
	    > $(BRANCH_TRIAL_DIR)/trial.log 2>&1 || { tail -n 20 $(BRANCH_TRIAL_DIR)/trial.log; exit 1; }
	@grep -E "partition registers at|offset|RSZ-0032" $(BRANCH_TRIAL_DIR)/trial.log | tail -n 12
	@head -n 2 $(BRANCH_TRIAL_DIR)/reports/clock_tree.txt

# Every check runs even when an earlier one fails, and the verdict needs a
# passing last line in each log.
CHECK_NAMES = scan_galeras_part scan_galeras scan_eco_galeras_part scan_eco_galeras scan_metal_galeras \
              reset_x reset_x_eco reset_x_metal flat_timing flat_timing_eco flat_timing_metal targets spares

# $(call check_verdicts,NAMES)
define check_verdicts
failed=0; for name in $(1); do \
    verdict=$$(tail -n 1 $(CHECK_LOGS)/$$name.log 2>/dev/null); \
    echo "$$name: $${verdict:-FAIL: no log}"; \
    case "$$verdict" in "PASS: "*|"check_targets: PASS"*) ;; *) failed=1 ;; esac; \
done; exit $$failed
endef

checks:
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(addprefix $(CHECK_LOGS)/,$(addsuffix .log,$(CHECK_NAMES)))
	-@$(call scan_shift,galeras_part)
	-@$(call scan_shift,galeras)
	-@$(call revision_scan,eco,galeras_part)
	-@$(call revision_scan,eco,galeras)
	-@$(call revision_scan,metal,galeras)
	-@$(reset_x_sim)
	-@$(call revision_x,eco)
	-@$(call revision_x,metal)
	-@$(flat_timing)
	-@$(call revision_flat,eco)
	-@$(call revision_flat,metal)
	-@$(check_targets)
	-@$(spare_checks)
	@$(call check_verdicts,$(CHECK_NAMES))
