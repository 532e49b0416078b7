# ------------------------------------------------------------------------------
# top.mk                 Top-level stages, LEVEL=galeras
# ------------------------------------------------------------------------------

ifeq ($(LEVEL),galeras)

export DESIGN          = galeras
export BUILD_DIR       = build/galeras
export SDC_FILE        = constraints/galeras.sdc
export CLOCK_PERIOD_PS = 943

# The partition comes in as its abstract, one Liberty view a corner. The tile
# buffers and kernel stores are the kit's, with a typical view only.
export PART_VIEWS ?= build/galeras_part/views
export MACRO_LEFS  = $(PART_VIEWS)/galeras_part.lef \
                     $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                     $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PART_LIBS = $(PART_VIEWS)/galeras_part_SS.lib $(PART_VIEWS)/galeras_part_TT.lib \
            $(PART_VIEWS)/galeras_part_FF.lib

# RTL of the whole design with the bank's model. Synthesis black-boxes the
# partition by name, so its files give its ports and are not elaborated.
TOP_RTL_LIST := $(shell python3 -c 'import json; \
    top = json.load(open("designs/galeras.json"))["files"]; \
    print(" ".join(f for f in top if f.startswith("rtl/") or f == "models/sram2p_128x64_bm.v"))' 2>/dev/null)
export RTL_FILES = $(TOP_RTL_LIST)

# Floorplan. The spine grows with the top's logic until TOP_UTILIZATION (%)
# of its rows is used, counting scan, port and hold buffer allowances.
export TOP_UTILIZATION         = 50
export HOLD_ALLOWANCE_CELLS    = 4200
export HOLD_BUFFER_CELL        = BUFx2_ASAP7_75t_L

# Routing, placement and scan
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export PLACE_DENSITY           = 0.55
export SCAN_GROUPS             = clk:48-56 hclk:57

# Clock tree and repair. The top is built on the routed partition's views, so
# the hold margin covers the move from placement estimates to extracted wires
# (release 1.1: worst hold +11.3 ps after the tree stage's repair, -22.8 ps
# on the routed extraction), and input ports get the port margin on top
# (constraints/galeras.sdc).
export HOLD_MARGIN_PS          = 15
export PORT_HOLD_MARGIN_PS     = 10
export ECO_HOLD_MARGIN_PS      = 10
# Levels that each SRAM's clock leaf is moved up the free tree after the
# tree is built (flow/top/cts.tcl); 0 keeps the leaf where the tree put it.
# SRAM_CLOCK_TAP_PLACE: a raised leaf stays at its pin (pin) or takes the
# place of the last tree buffer that it passed (parent).
export SRAM_CLOCK_TAP_LEVELS  ?= 0
export SRAM_CLOCK_TAP_PLACE   ?= pin
# A round of the hold ECO repairs unless the worst hold slack is at least
# this guard: run 025's second round left +0.1 ps, where sign-off's timing
# has read up to 0.2 ps below the flow's (run 023).
export ECO_HOLD_GUARD_PS       = 2
# The hold ECO's buffer cap, in percent of the top's cells (repair_timing
# -max_buffer_percent); a round that reaches it stops the stage (RSZ-0060).
export ECO_MAX_BUFFER_PERCENT ?= 2
# The buffer that the electrical repair on the routed database puts after the
# driver of a net over the slew or capacitance limit (flow/top/drv.tcl)
export DRV_BUFFER_CELL         = BUFx4_ASAP7_75t_L

# GDS: the kit's SRAMs have no layout and stay black boxes
export PART_GDS                = build/galeras_part/final.gds
GDS_BLACK_BOXES                = fakeram_256x128|fakeram_256x64|sram2p_128x64_bm

T = $(BUILD_DIR)
TOP_TIMING_INPUTS = flow/common/load.tcl flow/common/libraries.tcl flow/common/parasitics.tcl \
                    flow/top/views.tcl $(SDC_FILE) $(MACRO_LIBS) $(PART_LIBS)

# The partition's views come from its own flow when they are the default ones
ifeq ($(PART_VIEWS),build/galeras_part/views)
$(PART_VIEWS)/galeras_part.lef $(PART_LIBS) &:
	$(MAKE) LEVEL=galeras_part views
endif

synth:     $(T)/synth.v $(T)/1_synth.odb
floorplan: $(T)/2_floorplan.odb
place:     $(T)/3_place.odb $(T)/place.png
.PHONY: cts groute route eco finish views signoff-top
cts:       $(T)/4_cts.odb
groute:    $(T)/5_1_grt.odb
route:     $(T)/5_route.odb
eco:       $(T)/5_3_eco.odb $(T)/5_3_drv.odb $(T)/5_4_opens.odb
finish:    $(T)/final.odb $(T)/final.gds $(T)/route.png
views:     $(T)/views/galeras.lef $(T)/views/galeras_SS.lib $(T)/views/galeras_TT.lib \
           $(T)/views/galeras_FF.lib $(T)/views/galeras.v $(T)/views/galeras.spef \
           $(T)/views/galeras_func.sdc $(T)/views/galeras_shift.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(T)/synth.digest: $(RTL_FILES) flow/top/synth.tcl flow/common/libraries.tcl $(MACRO_LIBS) FORCE
	$(call digest,$(VT) $(CLOCK_PERIOD_PS) $(RTL_FILES))
$(T)/synth.v: $(T)/synth.digest
	$(call run,$(T)/logs/1_synth.log,yosys -c flow/top/synth.tcl)
	@grep -E "cells$$|Chip area" $(T)/reports/synth_stat.txt | head -n 2

$(T)/1_synth.digest: $(T)/synth.v flow/part/import.tcl flow/common/libraries.tcl $(MACRO_LEFS) FORCE
	$(call digest,$(VT))
$(T)/1_synth.odb: $(T)/1_synth.digest
	$(call run,$(T)/logs/1_import.log,$(OPENROAD) flow/part/import.tcl)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
$(T)/2_1_floorplan.digest: $(T)/1_synth.odb flow/top/floorplan.tcl FORCE
	$(call digest,$(TOP_UTILIZATION) $(HOLD_ALLOWANCE_CELLS) $(HOLD_BUFFER_CELL) \
	    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER))
$(T)/2_1_floorplan.odb: $(T)/2_1_floorplan.digest
	$(call run,$(T)/logs/2_1_floorplan.log,$(OPENROAD) flow/top/floorplan.tcl)
	@cat $(T)/reports/floorplan.txt

$(T)/2_2_macros.digest: $(T)/2_1_floorplan.odb flow/top/macros.py FORCE
	$(call digest,)
$(T)/2_2_macros.odb: $(T)/2_2_macros.digest
	$(call run,$(T)/logs/2_2_macros.log,$(OPENROAD_PYTHON) flow/top/macros.py $(T)/2_1_floorplan.odb $@)

$(T)/2_3_pdn.digest: $(T)/2_2_macros.odb flow/top/pdn.tcl FORCE
	$(call digest,)
$(T)/2_3_pdn.odb: $(T)/2_3_pdn.digest
	$(call run,$(T)/logs/2_3_pdn.log,$(OPENROAD) flow/top/pdn.tcl)

$(T)/2_4_pins.digest: $(T)/2_3_pdn.odb flow/top/pins.py FORCE
	$(call digest,)
$(T)/2_4_pins.odb: $(T)/2_4_pins.digest
	$(call run,$(T)/logs/2_4_pins.log,$(OPENROAD_PYTHON) flow/top/pins.py $(T)/2_3_pdn.odb $@)

# The partition's scan swap serves the top's own flops too
$(T)/2_floorplan.digest: $(T)/2_4_pins.odb flow/part/scan_replace.py FORCE
	$(call digest,)
$(T)/2_floorplan.odb: $(T)/2_floorplan.digest
	$(call run,$(T)/logs/2_5_scan_replace.log,$(OPENROAD_PYTHON) flow/part/scan_replace.py $(T)/2_4_pins.odb $@)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(T)/3_1_global_place.digest: $(T)/2_floorplan.odb flow/top/global_place.tcl flow/top/ports.tcl \
                              $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(PLACE_DENSITY) $(SIGNOFF_MODE))
$(T)/3_1_global_place.odb: $(T)/3_1_global_place.digest
	$(call run,$(T)/logs/3_1_global_place.log,$(OPENROAD) flow/top/global_place.tcl)
	@grep -E "^(worst slack|tns)" $(T)/logs/3_1_global_place.log || true

# Spare groups beside the requantizers' output stages, the AHB-Lite slave,
# the configuration crossing, the sequencer and the store port, and wherever a
# row is still out of reach
export SPARE_REACH_UM = 25
$(T)/3_1_spares.digest: $(T)/3_1_global_place.odb flow/common/spares.py FORCE
	$(call digest,$(VT) $(SPARE_REACH_UM))
$(T)/3_1_spares.odb: $(T)/3_1_spares.digest
	$(call run,$(T)/logs/3_1_spares.log,$(OPENROAD_PYTHON) flow/common/spares.py \
	    --manifest $(T)/reports/spares.json --report $(T)/reports/spares.txt $(T)/3_1_global_place.odb $@)
	@tail -n 1 $(T)/reports/spares.txt

$(T)/3_2_scan.digest: $(T)/3_1_spares.odb flow/part/scan_stitch.py FORCE
	$(call digest,$(SCAN_GROUPS))
$(T)/3_2_scan.odb: $(T)/3_2_scan.digest
	$(call run,$(T)/logs/3_2_scan_stitch.log,$(OPENROAD_PYTHON) flow/part/scan_stitch.py \
	    --report $(T)/reports/scan_chains.txt $(T)/3_1_spares.odb $@)

$(T)/3_place.digest: $(T)/3_2_scan.odb flow/top/place.tcl flow/top/ports.tcl tools/check_spares.py \
                     $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE))
$(T)/3_place.odb: $(T)/3_place.digest
	$(call run,$(T)/logs/3_3_place.log,$(OPENROAD) flow/top/place.tcl)
	$(call spare_check,$(T),$@,--record)
	@cat $(T)/reports/3_place_slack.txt

$(T)/place.png: $(T)/3_place.odb flow/top/picture.py flow/common/layout_picture.py
	$(call run,$(T)/logs/3_4_picture.log,$(OPENROAD_PYTHON) flow/top/picture.py $(T)/3_place.odb $@)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
$(T)/4_cts.digest: $(T)/3_place.odb flow/top/cts.tcl flow/top/clock.tcl flow/common/clock_tree.tcl flow/common/scan_order.tcl $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(HOLD_MARGIN_PS) $(PORT_HOLD_MARGIN_PS) $(SCAN_GROUPS) $(SCAN_ORDER) $(SRAM_CLOCK_TAP_LEVELS) $(SRAM_CLOCK_TAP_PLACE))
$(T)/4_cts.odb: $(T)/4_cts.digest
	$(call run,$(T)/logs/4_cts.log,$(OPENROAD) flow/top/cts.tcl)
	$(call spare_check,$(T),$(T)/4_cts.odb)
	@head -n 2 $(T)/reports/clock_tree.txt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
$(T)/5_1_grt.digest: $(T)/4_cts.odb flow/top/global_route.tcl flow/top/routing_view.tcl $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(HOLD_MARGIN_PS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(T)/5_1_grt.odb: $(T)/5_1_grt.digest
	$(call run,$(T)/logs/5_1_grt.log,$(OPENROAD) flow/top/global_route.tcl)
	$(call spare_check,$(T),$(T)/5_1_grt.odb)
	@cat $(T)/reports/5_1_grt_slack.txt

$(T)/5_route.digest: $(T)/5_1_grt.odb flow/top/route.tcl FORCE
	$(call digest,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(T)/5_route.odb: $(T)/5_route.digest
	$(call run,$(T)/logs/5_2_route.log,$(OPENROAD) flow/top/route.tcl)
	$(call spare_check,$(T),$(T)/5_route.odb)
	@grep -E "Total wire length|Number of violations" $(T)/logs/5_2_route.log | tail -n 2

# Hold ECO on the routed database
$(T)/5_3_eco.digest: $(T)/5_route.odb flow/top/extract.tcl flow/top/eco.tcl flow/top/routing_view.tcl \
                     flow/common/eco_route.tcl $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(ECO_HOLD_MARGIN_PS) $(ECO_HOLD_GUARD_PS) $(ECO_MAX_BUFFER_PERCENT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(T)/5_3_eco.odb: $(T)/5_3_eco.digest
	$(call run,$(T)/logs/5_3_extract.log,$(OPENROAD) flow/top/extract.tcl)
	@rm -f $(T)/5_3_eco_pins.txt $(T)/5_3_eco.done
	$(call eco_tries,$(T)/logs/5_3_eco_1.log,env ECO_ROUND=1 $(OPENROAD) flow/top/eco.tcl)
	@for round in 2 3 4; do \
	    [ -f $(T)/5_3_eco.done ] && break; \
	    rm -f $(T)/5_3_eco_pins.txt; \
	    echo "galeras: 5_3_eco.odb, round $$round"; \
	    env ECO_ROUND=$$round $(OPENROAD) flow/top/eco.tcl > $(T)/logs/5_3_eco_$$round.log 2>&1 || \
	        { tail -n 40 $(T)/logs/5_3_eco_$$round.log; exit 1; }; \
	done
	@grep -E "^(After|worst|tns)" $(T)/reports/5_3_eco_after.txt
	$(call spare_check,$(T),$(T)/5_3_eco.odb)

# Electrical repair on the routed database: a buffer after the driver of each
# net over the slew or capacitance limit on its extracted wire
$(T)/5_3_drv.digest: $(T)/5_3_eco.odb flow/top/drv.tcl flow/top/routing_view.tcl \
                     flow/common/eco_route.tcl $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE) $(DRV_BUFFER_CELL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(T)/5_3_drv.odb: $(T)/5_3_drv.digest
	@rm -f $(T)/5_3_drv_pins.txt
	$(call eco_tries,$(T)/logs/5_3_drv.log,$(OPENROAD) flow/top/drv.tcl)
	@grep -E "^DRV" $(T)/logs/5_3_drv.log
	$(call spare_check,$(T),$(T)/5_3_drv.odb)

# Nets that the ECO routes left without wires
$(T)/5_4_opens.digest: $(T)/5_3_drv.odb flow/top/opens.tcl flow/top/routing_view.tcl \
                       flow/common/eco_route.tcl $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(T)/5_4_opens.odb: $(T)/5_4_opens.digest
	$(call run,$(T)/logs/5_4_opens.log,$(OPENROAD) flow/top/opens.tcl)
	$(call spare_check,$(T),$(T)/5_4_opens.odb)
	@grep -E "^OPENS" $(T)/logs/5_4_opens.log

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
$(T)/final.digest: $(T)/5_4_opens.odb flow/top/finish.tcl flow/top/clock.tcl $(TOP_TIMING_INPUTS) FORCE
	$(call digest,$(SIGNOFF_MODE))
$(T)/final.odb $(T)/final.def $(T)/final.v $(T)/final.spef &: $(T)/final.digest
	$(call run,$(T)/logs/6_finish.log,$(OPENROAD) flow/top/finish.tcl)
	$(call spare_check,$(T),$(T)/final.odb)
	@cat $(T)/reports/6_final_slack.txt

# The partitions' own GDS stands in for their abstract
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MACRO_LEFS)
TOP_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
           $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PART_GDS)
$(T)/final.gds: $(T)/final.def $(PART_GDS) flow/top/stream.py
	$(call run,$(T)/logs/6_stream.log,klayout -b -r flow/top/stream.py -rd design=$(DESIGN) \
	    -rd def_file=$(T)/final.def -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" \
	    -rd blackbox="$(GDS_BLACK_BOXES)" -rd out=$@)

$(T)/route.png: $(T)/final.odb flow/top/picture.py flow/common/layout_picture.py
	$(call run,$(T)/logs/6_picture.log,$(OPENROAD_PYTHON) flow/top/picture.py $(T)/final.odb $@)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# One session a view. The Liberty views are timed with the functional SDC,
# so that file comes first.
$(T)/views/galeras.lef: $(T)/final.odb flow/top/abstract.tcl
	$(call run,$(T)/logs/7_abstract_lef.log,env ABSTRACT=lef $(OPENROAD) flow/top/abstract.tcl)

$(T)/views/galeras_%.sdc: $(T)/final.odb $(T)/final.spef flow/top/abstract.tcl $(TOP_TIMING_INPUTS)
	$(call run,$(T)/logs/7_sdc_$*.log,env ABSTRACT=sdc SIGNOFF_MODE=$* $(OPENROAD) flow/top/abstract.tcl)

$(T)/views/galeras_%.lib: $(T)/views/galeras_func.sdc $(T)/final.odb $(T)/final.spef flow/top/abstract.tcl \
                          $(TOP_TIMING_INPUTS)
	$(call run,$(T)/logs/7_abstract_$*.log,env ABSTRACT=$* $(OPENROAD) flow/top/abstract.tcl)

$(T)/views/galeras.v: $(T)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(T)/views/galeras.spef: $(T)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The top's run needs the partition's own whole run first, on the same GDS.
signoff-top: $(T)/final.odb $(T)/final.gds
	signoff run signoff/galeras.toml --out build/signoff/galeras

endif
