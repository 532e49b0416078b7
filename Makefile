# ------------------------------------------------------------------------------
# Makefile               Galeras-DWC implementation flow
# ------------------------------------------------------------------------------

SHELL := /bin/bash

# A stage whose recipe fails leaves no database behind: the top's hold ECO
# writes 5_3_eco.odb after each round, and a later round's failure would
# otherwise leave a half-repaired database newer than its digest, which the
# next make takes as done.
.DELETE_ON_ERROR:

LEVEL        ?= galeras_part
THREADS      ?= 4
SIGNOFF_MODE ?= func
VT           ?= L
# Scan chain order at both levels: tree (dealt out again on the built clock
# tree, flow/common/scan_order.tcl; the default from release 1.2) or location
# (stitched by location after placement, as in release 1.1)
SCAN_ORDER   ?= tree

export FLOW_HOME    ?= /opt/orfs/flow
export PYTHON_EXE   ?= python3
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export THREADS SIGNOFF_MODE VT SCAN_ORDER

OPENROAD        = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan place cts route final views eco-test signoff-part ci FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------
# Each stage depends on a digest of its inputs (files and settings), which is
# rewritten only when it differs from the last one. A stage therefore reruns
# when an input's content changes, and a file that is rebuilt the same stops
# the rebuild there.
# $(call digest,SETTINGS)
define digest
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# $(call run,LOG,COMMAND): the output goes to the log, and its tail to the
# terminal when the command fails.
define run
	@mkdir -p $(dir $(1)) $(BUILD_DIR)/reports
	@echo "$(LEVEL): $(notdir $@)"
	@$(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "FAILED: $(1)"; exit 1; }
endef

# $(call eco_tries,LOG,COMMAND): an ECO route that stops on a pin without an
# access point (DRT-1231) names the pin for the next try, which routes its
# net too. Three tries at most.
define eco_tries
	@mkdir -p $(dir $(1))
	@echo "$(LEVEL): $(notdir $@)"
	@for try in 1 2 3; do \
	    if $(2) > $(1) 2>&1; then exit 0; fi; \
	    cp $(1) $(basename $(1))_try$$try.log; \
	    if ! grep -q "for the next try" $(1) || [ $$try -eq 3 ]; then \
	        tail -n 40 $(1); echo "FAILED: $(1)"; exit 1; \
	    fi; \
	    echo "$(LEVEL): $(notdir $@), try $$((try + 1))"; \
	done
endef

# $(call spare_check,BUILD,DATABASE[,--record]): the spares of a stage's
# database against their insertion record and legalized places
define spare_check
	@$(OPENROAD_PYTHON) tools/check_spares.py $(3) --places $(1)/reports/spare_places.json \
	    $(1)/reports/spares.json $(2) > $(1)/reports/spares_$(notdir $(basename $(2))).txt 2>&1 || \
	    { cat $(1)/reports/spares_$(notdir $(basename $(2))).txt; exit 1; }
	@tail -n 1 $(1)/reports/spares_$(notdir $(basename $(2))).txt
endef

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
ifeq ($(LEVEL),galeras_part)

export DESIGN             = galeras_part
export BUILD_DIR          = build/galeras_part
export SDC_FILE           = constraints/galeras_part.sdc
export BANK_MASTER        = sram2p_128x64_bm
export MACRO_LEFS         = views/sram2p_128x64_bm.lef
export MACRO_LIBS         = views/sram2p_128x64_bm.lib
export CLOCK_PERIOD_PS    = 943
export SYNTH_KEEP_MODULES = bank lane

# RTL as listed for sign-off, without the bank's simulation model
RTL_LIST := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/galeras_part.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)
export RTL_FILES = $(or $(RTL_LIST),rtl/galeras_pkg.sv rtl/clock_gate.sv rtl/acc_ram.sv rtl/row_shifter.sv rtl/lane.sv rtl/crossbar.sv rtl/bank.sv rtl/clear_drain.sv rtl/galeras_part.sv)

# Floorplan. Until RTL freeze the core was sized from the synthesized area
# at CORE_UTILIZATION and CORE_ASPECT_RATIO. From RTL freeze the outline is
# fixed at the core that sizing gave for the frozen RTL: 149.04 x 99.36 um,
# a die of 151.2 x 101.52 um (1.5:1).
export CORE_UTILIZATION        = 48
export CORE_ASPECT_RATIO       = 1.5
export CORE_WIDTH              = 149.04
export CORE_HEIGHT             = 99.36
export CORE_MARGIN             = 1.08
export HOLD_ALLOWANCE_CELLS    = 2900
export HOLD_BUFFER_CELL        = BUFx2_ASAP7_75t_L
export MACRO_HALO              = 2.0
export MACRO_PIN_KEEPOUT       = 4.0
export PIN_LAYER               = M5
export PIN_CORNER_AVOIDANCE    = 2.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6
export MIN_CLOCK_ROUTING_LAYER = M4
export M6_BAND_PITCH           = 8.64
export M6_BAND_SHARE           = 3

# Placement and scan
export PLACE_DENSITY = 0.50
export SCAN_GROUPS   = clk:0-11

P = $(BUILD_DIR)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) \
                     $(HOLD_ALLOWANCE_CELLS) $(HOLD_BUFFER_CELL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                     $(MIN_CLOCK_ROUTING_LAYER)
TIMING_INPUTS = flow/common/load.tcl flow/common/libraries.tcl flow/common/parasitics.tcl $(SDC_FILE) $(MACRO_LIBS)

FINAL_FILES = $(P)/final.odb $(P)/final.def $(P)/final.v $(P)/final.spef

synth:     $(P)/synth.v $(P)/1_synth.odb
floorplan: $(P)/2_floorplan.odb
place:     $(P)/3_place.odb $(P)/place.png
cts:       $(P)/4_cts.odb
route:     $(P)/5_route.odb
final:     $(FINAL_FILES) $(P)/final.gds $(P)/route.png
views:     $(P)/views/galeras_part.lef $(P)/views/galeras_part_SS.lib \
           $(P)/views/galeras_part_TT.lib $(P)/views/galeras_part_FF.lib \
           $(P)/views/galeras_part.v $(P)/views/galeras_part.spef \
           $(P)/views/galeras_part_func.sdc $(P)/views/galeras_part_shift.sdc

# Synthesis
$(P)/synth.digest: $(RTL_FILES) flow/part/synth.tcl flow/common/libraries.tcl $(MACRO_LIBS) FORCE
	$(call digest,$(VT) $(CLOCK_PERIOD_PS) $(SYNTH_KEEP_MODULES) $(RTL_FILES))
$(P)/synth.v: $(P)/synth.digest
	$(call run,$(P)/logs/1_synth.log,yosys -c flow/part/synth.tcl)
	@grep -E "Number of cells|Chip area" $(P)/reports/synth_stat.txt | head -n 2

$(P)/1_synth.digest: $(P)/synth.v flow/part/import.tcl flow/common/libraries.tcl $(MACRO_LEFS) FORCE
	$(call digest,$(VT))
$(P)/1_synth.odb: $(P)/1_synth.digest
	$(call run,$(P)/logs/1_import.log,$(OPENROAD) flow/part/import.tcl)

# Floorplan
$(P)/2_1_floorplan.digest: $(P)/1_synth.odb flow/part/floorplan.tcl flow/common/libraries.tcl FORCE
	$(call digest,$(FLOORPLAN_SETTINGS))
$(P)/2_1_floorplan.odb: $(P)/2_1_floorplan.digest
	$(call run,$(P)/logs/2_1_floorplan.log,$(OPENROAD) flow/part/floorplan.tcl)
	@cat $(P)/reports/floorplan.txt

$(P)/2_2_macros.digest: $(P)/2_1_floorplan.odb flow/part/macros.py FORCE
	$(call digest,$(BANK_MASTER) $(MACRO_HALO) $(MACRO_PIN_KEEPOUT))
$(P)/2_2_macros.odb: $(P)/2_2_macros.digest
	$(call run,$(P)/logs/2_2_macros.log,$(OPENROAD_PYTHON) flow/part/macros.py $(P)/2_1_floorplan.odb $@)

$(P)/2_3_pins.digest: $(P)/2_2_macros.odb flow/part/pins.py FORCE
	$(call digest,$(PIN_LAYER) $(PIN_CORNER_AVOIDANCE))
$(P)/2_3_pins.odb: $(P)/2_3_pins.digest
	$(call run,$(P)/logs/2_3_pins.log,$(OPENROAD_PYTHON) flow/part/pins.py $(P)/2_2_macros.odb $@)

$(P)/2_4_tapcell.digest: $(P)/2_3_pins.odb flow/part/tapcell.tcl flow/common/libraries.tcl FORCE
	$(call digest,$(MACRO_HALO) $(MACRO_PIN_KEEPOUT))
$(P)/2_4_tapcell.odb: $(P)/2_4_tapcell.digest
	$(call run,$(P)/logs/2_4_tapcell.log,$(OPENROAD) flow/part/tapcell.tcl)

$(P)/2_5_pdn.digest: $(P)/2_4_tapcell.odb flow/part/pdn.tcl flow/common/libraries.tcl FORCE
	$(call digest,$(M6_BAND_PITCH) $(M6_BAND_SHARE) $(BANK_MASTER))
$(P)/2_5_pdn.odb: $(P)/2_5_pdn.digest
	$(call run,$(P)/logs/2_5_pdn.log,$(OPENROAD) flow/part/pdn.tcl)

$(P)/2_floorplan.digest: $(P)/2_5_pdn.odb flow/part/scan_replace.py FORCE
	$(call digest,)
$(P)/2_floorplan.odb: $(P)/2_floorplan.digest
	$(call run,$(P)/logs/2_6_scan_replace.log,$(OPENROAD_PYTHON) flow/part/scan_replace.py $(P)/2_5_pdn.odb $@)

# Placement
$(P)/3_1_global_place.digest: $(P)/2_floorplan.odb flow/part/global_place.tcl $(TIMING_INPUTS) FORCE
	$(call digest,$(PLACE_DENSITY) $(SIGNOFF_MODE))
$(P)/3_1_global_place.odb: $(P)/3_1_global_place.digest
	$(call run,$(P)/logs/3_1_global_place.log,$(OPENROAD) flow/part/global_place.tcl)
	@grep -E "^(worst slack|tns)" $(P)/logs/3_1_global_place.log || true

# Spare groups beside the placed logic, three over each bank's logic and the
# rest wherever a row is still out of reach. SPARE_FLOPS_PER_BANK is held by
# the partition's power goal.
export SPARE_REACH_UM       = 21
export SPARE_FLOPS_PER_BANK = 2
$(P)/3_1_spares.digest: $(P)/3_1_global_place.odb flow/common/spares.py FORCE
	$(call digest,$(VT) $(SPARE_REACH_UM) $(SPARE_FLOPS_PER_BANK))
$(P)/3_1_spares.odb: $(P)/3_1_spares.digest
	$(call run,$(P)/logs/3_1_spares.log,$(OPENROAD_PYTHON) flow/common/spares.py \
	    --manifest $(P)/reports/spares.json --report $(P)/reports/spares.txt $(P)/3_1_global_place.odb $@)
	@tail -n 1 $(P)/reports/spares.txt

$(P)/3_2_scan.digest: $(P)/3_1_spares.odb flow/part/scan_stitch.py FORCE
	$(call digest,$(SCAN_GROUPS))
$(P)/3_2_scan.odb: $(P)/3_2_scan.digest
	$(call run,$(P)/logs/3_2_scan_stitch.log,$(OPENROAD_PYTHON) flow/part/scan_stitch.py \
	    --report $(P)/reports/scan_chains.txt $(P)/3_1_spares.odb $@)

$(P)/3_place.digest: $(P)/3_2_scan.odb flow/part/place.tcl tools/check_spares.py $(TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE))
$(P)/3_place.odb: $(P)/3_place.digest
	$(call run,$(P)/logs/3_3_place.log,$(OPENROAD) flow/part/place.tcl)
	$(call spare_check,$(P),$@,--record)
	@cat $(P)/reports/3_place_slack.txt

$(P)/place.png: $(P)/3_place.odb flow/part/image.py flow/common/layout_picture.py
	$(call run,$(P)/logs/3_4_image.log,$(OPENROAD_PYTHON) flow/part/image.py $(P)/3_place.odb $@)

# Clock tree and timing repair
$(P)/4_cts.digest: $(P)/3_place.odb flow/part/cts.tcl flow/common/clock_tree.tcl flow/common/scan_order.tcl $(TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(BANK_MASTER) $(MACRO_PIN_KEEPOUT) $(SCAN_GROUPS) $(SCAN_ORDER))
$(P)/4_cts.odb: $(P)/4_cts.digest
	$(call run,$(P)/logs/4_cts.log,$(OPENROAD) flow/part/cts.tcl)
	$(call spare_check,$(P),$(P)/4_cts.odb)
	@cat $(P)/reports/4_cts_slack.txt

# Routing. The adjustments are the share of each layer's tracks that global
# routing leaves free for the detailed router.
export ROUTING_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
# The RVT clock gates need RVT fill beside them, since the filler must match
# the implant of its neighbours.
FILL_NAMES = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach name,$(FILL_NAMES),$(name)_ASAP7_75t_$(VT) $(name)_ASAP7_75t_R)

$(P)/5_1_grt.digest: $(P)/4_cts.odb flow/part/global_route.tcl $(TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(ROUTING_ADJUSTMENTS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER))
$(P)/5_1_grt.odb: $(P)/5_1_grt.digest
	$(call run,$(P)/logs/5_1_global_route.log,$(OPENROAD) flow/part/global_route.tcl)
	$(call spare_check,$(P),$(P)/5_1_grt.odb)
	@grep -E "^Total|^M[0-9]" $(P)/logs/5_1_global_route.log | tail -n 8
	@cat $(P)/reports/5_1_grt_slack.txt

$(P)/5_route.digest: $(P)/5_1_grt.odb flow/part/detail_route.tcl flow/common/libraries.tcl FORCE
	$(call digest,$(FILL_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER))
$(P)/5_route.odb: $(P)/5_route.digest
	$(call run,$(P)/logs/5_2_detail_route.log,$(OPENROAD) flow/part/detail_route.tcl)
	$(call spare_check,$(P),$(P)/5_route.odb)
	@grep -E "Number of violations|Total wire length" $(P)/logs/5_2_detail_route.log | tail -n 2

# Hold ECO on the routed database, on parasitics extracted in a session of
# their own
export ECO_HOLD_MARGIN_PS = 5
$(P)/5_3_hold.digest: $(P)/5_route.odb flow/part/extract.tcl flow/part/hold_eco.tcl flow/common/eco_route.tcl \
                      $(TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(ECO_HOLD_MARGIN_PS) $(ROUTING_ADJUSTMENTS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(P)/5_3_hold.odb: $(P)/5_3_hold.digest
	$(call run,$(P)/logs/5_3_extract.log,$(OPENROAD) flow/part/extract.tcl)
	@rm -f $(P)/5_3_hold_pins.txt
	$(call eco_tries,$(P)/logs/5_3_hold.log,$(OPENROAD) flow/part/hold_eco.tcl)
	$(call spare_check,$(P),$(P)/5_3_hold.odb)
	@grep -E "^ECO:" $(P)/logs/5_3_hold.log

# Final database, netlist, parasitics and layout
$(P)/final.digest: $(P)/5_3_hold.odb flow/part/finish.tcl $(TIMING_INPUTS) FORCE
	$(call digest,$(FILL_CELLS))
$(FINAL_FILES) &: $(P)/final.digest
	$(call run,$(P)/logs/6_finish.log,$(OPENROAD) flow/part/finish.tcl)
	$(call spare_check,$(P),$(P)/final.odb)
	@grep -E "^(worst slack|tns)" $(P)/reports/6_final_timing.txt

CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT)_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
CELL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT)_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
$(P)/final.gds: $(P)/final.def flow/part/stream.py $(MACRO_LEFS)
	$(call run,$(P)/logs/6_stream.log,$(PYTHON_EXE) flow/part/stream.py \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(P)/final.def --top $(DESIGN) \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEF) $(abspath $(MACRO_LEFS)) \
	    --gds $(CELL_GDS) --black-box $(BANK_MASTER) --out $@)
	@tail -n 1 $(P)/logs/6_stream.log

$(P)/route.png: $(P)/final.odb flow/part/image.py flow/common/layout_picture.py
	$(call run,$(P)/logs/6_image.log,$(OPENROAD_PYTHON) flow/part/image.py $(P)/final.odb $@)

# Hand-off views from the routed database, one session a corner
$(P)/views/galeras_part.lef: $(P)/final.odb flow/part/abstract.tcl
	$(call run,$(P)/logs/7_abstract_lef.log,env ABSTRACT=lef $(OPENROAD) flow/part/abstract.tcl)
$(P)/views/galeras_part_%.lib: $(P)/final.odb $(P)/final.spef flow/part/abstract.tcl $(TIMING_INPUTS)
	$(call run,$(P)/logs/7_abstract_$*.log,env ABSTRACT=$* $(OPENROAD) flow/part/abstract.tcl)
$(P)/views/galeras_part.v: $(P)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(P)/views/galeras_part.spef: $(P)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(P)/views/galeras_part_%.sdc: $(P)/final.odb $(P)/final.spef flow/part/abstract.tcl $(TIMING_INPUTS)
	$(call run,$(P)/logs/7_sdc_$*.log,env ABSTRACT=sdc SIGNOFF_MODE=$* $(OPENROAD) flow/part/abstract.tcl)

# Incremental ECO on a copy of the routed partition. final.odb is read only.
eco-test: $(P)/eco_test.odb
$(P)/eco_test.odb: $(P)/final.odb $(P)/final.spef flow/part/eco_test.tcl flow/common/eco_route.tcl $(TIMING_INPUTS)
	$(call run,$(P)/logs/eco_test.log,$(OPENROAD) flow/part/eco_test.tcl)
	@grep -E "^ECO:" $(P)/logs/eco_test.log

# Sign-off of the partition, every check
signoff-part: $(P)/final.gds $(FINAL_FILES)
	signoff run signoff/galeras_part.toml --out build/signoff/galeras_part

# CI: synthesis through placement and scan, then the flow checks on the
# legalized database, where the keep-outs must hold
ci: $(P)/3_place.odb
	$(call run,$(P)/logs/ci_checks.log,env CHECK_DATABASE=$(P)/3_place.odb CHECK_SDC=$(SDC_FILE) \
	    $(OPENROAD) flow/part/ci_checks.tcl)
	@tail -n 1 $(P)/logs/ci_checks.log
	@$(OPENROAD_PYTHON) tools/check_floorplan.py $(P)/3_place.odb
	@python3 tests/flow_checks_test.py --database $(P)/3_place.odb
	@python3 tests/spares_check_test.py --database $(P)/3_place.odb --manifest $(P)/reports/spares.json \
	    --places $(P)/reports/spare_places.json
	@openroad -no_init -no_splash -exit tests/eco_pin_retry_test.tcl > $(P)/logs/eco_pin_retry_test.log 2>&1 || \
	    { cat $(P)/logs/eco_pin_retry_test.log; exit 1; }
	@tail -n 1 $(P)/logs/eco_pin_retry_test.log

endif

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
include flow/top.mk

# ------------------------------------------------------------------------------
# Functional ECO revision
# ------------------------------------------------------------------------------
include flow/eco.mk

# ------------------------------------------------------------------------------
# Metal-only revision
# ------------------------------------------------------------------------------
include flow/metal.mk
include flow/metal_eco.mk

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------
include flow/test.mk

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------
# make signoff: the partition from RTL to GDS and its hand-off views, the top
# on those views to GDS, the ECO revision of both on the base's databases
# (the base top and the ECO partition run side by side, as neither reads the
# other; the top's make output lands in build/signoff/logs/make_top.log),
# the metal-only revision of the top on the base top's routed database,
# the sign-off command on each level of each revision (the partition first,
# since the top's run reads its verdict), then the project's own checks.
# Every step runs even when an earlier one fails; the target fails if any of
# them did, and a level that is only OPEN still shows its verdict.
include flow/checks.mk

SIGNOFF_LOGS = build/signoff/logs
# SIGNOFF_FLAGS=--release runs each sign-off with the release bars, where
# nothing may be open.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=galeras_part THREADS=$(THREADS) final views || status=1; \
	{ $(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) finish \
	    > $(SIGNOFF_LOGS)/make_top.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/make_top.rc; } & \
	$(MAKE) --no-print-directory THREADS=$(THREADS) eco-synth || status=1; \
	$(MAKE) --no-print-directory LEVEL=galeras_part THREADS=$(THREADS) eco-part eco-views || status=1; \
	wait; cat $(SIGNOFF_LOGS)/make_top.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/make_top.rc)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) eco-top || status=1; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) metal-synth || status=1; \
	$(MAKE) --no-print-directory LEVEL=galeras THREADS=$(THREADS) metal-eco || status=1; \
	for level in galeras_part galeras galeras_part_eco galeras_eco galeras_metal; do \
	    signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	    echo "$$level: $$(tail -n 1 $(SIGNOFF_LOGS)/$$level.log)"; \
	done; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make handoff: GDS, netlist, abstract LEF, Liberty at SS, TT and FF, SPEF and
# the SDC of each mode, for both levels of REVISION (default base), in
# build/handoff/REVISION/.
include flow/handoff.mk
