# ------------------------------------------------------------------------------
# eco.mk                 Functional ECO revision: patched copy and synthesis
# ------------------------------------------------------------------------------

ECO_DIR     = build/eco
ECO_PATCHES = eco/galeras_part.patch eco/galeras_tb.patch

# Partition RTL of the ECO revision as listed for sign-off, without the bank's
# simulation model
ECO_PART_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/galeras_part_eco.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)

.PHONY: eco-rtl eco-synth eco-part eco-views eco-grid eco-top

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

# ------------------------------------------------------------------------------
# Physical ECO of the partition
# ------------------------------------------------------------------------------
# The routed base partition is edited in place: new flops and gates, placed
# into fill gaps beside their logic, and only the touched nets routed again.
# The last stages are the base's own finish, stream and view steps run on
# the ECO build folder.
ifeq ($(LEVEL),galeras_part)

ECO_PART  = $(ECO_DIR)/galeras_part
# The base is named by its full path, so that make takes it as built and
# never reruns the base flow for it.
ECO_BASE  = $(CURDIR)/build/galeras_part/final.odb
ECO_FINAL = $(ECO_PART)/final.odb $(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef
ECO_VIEWS = $(ECO_PART)/views/galeras_part.lef $(ECO_PART)/views/galeras_part_SS.lib \
            $(ECO_PART)/views/galeras_part_TT.lib $(ECO_PART)/views/galeras_part_FF.lib \
            $(ECO_PART)/views/galeras_part.v $(ECO_PART)/views/galeras_part.spef \
            $(ECO_PART)/views/galeras_part.sdc $(ECO_PART)/views/galeras_part_func.sdc \
            $(ECO_PART)/views/galeras_part_shift.sdc

eco-part:  $(ECO_FINAL) $(ECO_PART)/final.gds $(ECO_PART)/reports/grid.txt
eco-views: $(ECO_VIEWS)
eco-grid:  $(ECO_PART)/reports/grid.txt

$(ECO_PART)/eco_1_logic.odb: $(ECO_BASE) flow/part/eco_logic.py
	@mkdir -p $(ECO_PART)/reports
	$(call run,$(ECO_PART)/logs/eco_1_logic.log,$(OPENROAD_PYTHON) flow/part/eco_logic.py \
	    --nets $(ECO_PART)/eco_1_logic.nets --cells $(ECO_PART)/eco_1_logic.cells \
	    --report $(ECO_PART)/reports/eco_1_logic.txt $(ECO_BASE) $@)
	@tail -n 1 $(ECO_PART)/logs/eco_1_logic.log

$(ECO_PART)/eco_2_place.odb: $(ECO_PART)/eco_1_logic.odb flow/part/eco_place.py
	$(call run,$(ECO_PART)/logs/eco_2_place.log,$(OPENROAD_PYTHON) flow/part/eco_place.py \
	    --cells $(ECO_PART)/eco_1_logic.cells --report $(ECO_PART)/reports/eco_2_place.txt \
	    --chains $(ECO_PART)/reports/scan_chains.txt $< $@)
	@tail -n 1 $(ECO_PART)/logs/eco_2_place.log

$(ECO_PART)/eco_3_route.odb: $(ECO_PART)/eco_2_place.odb flow/part/eco_route.tcl flow/common/eco_route.tcl \
                              flow/common/libraries.tcl
	$(call run,$(ECO_PART)/logs/eco_3_route.log,env BUILD_DIR=$(ECO_PART) $(OPENROAD) flow/part/eco_route.tcl)
	@grep "^ECO route" $(ECO_PART)/logs/eco_3_route.log

# Hold on the routed ECO partition, as the base's hold ECO does it: extracted
# in a session of its own (flow/part/extract.tcl reads the 5_route.odb of its
# build folder), then any endpoint under ECO_HOLD_MARGIN_PS, with the test
# controls free, gets hold buffers and only the nets that they change are
# routed again (flow/part/hold_eco.tcl). A database that holds is written
# unchanged. On the base with chains ordered on the tree, the new flag flop
# reduce_first of lane 0 missed hold by 0.7 ps at FF without it (run 021).
# finish.tcl then reads the 5_3_hold.odb of the ECO build folder.
$(ECO_PART)/5_route.odb: $(ECO_PART)/eco_3_route.odb
	ln -sfn $(notdir $<) $@

$(ECO_PART)/5_3_hold.odb: $(ECO_PART)/5_route.odb flow/part/extract.tcl flow/part/hold_eco.tcl \
                          flow/common/eco_route.tcl $(TIMING_INPUTS)
	$(call run,$(ECO_PART)/logs/5_3_extract.log,env BUILD_DIR=$(ECO_PART) $(OPENROAD) flow/part/extract.tcl)
	@rm -f $(ECO_PART)/5_3_hold_pins.txt
	$(call eco_tries,$(ECO_PART)/logs/5_3_hold.log,env BUILD_DIR=$(ECO_PART) $(OPENROAD) flow/part/hold_eco.tcl)
	@grep -E "^ECO:" $(ECO_PART)/logs/5_3_hold.log

$(ECO_FINAL) &: $(ECO_PART)/5_3_hold.odb flow/part/finish.tcl $(TIMING_INPUTS)
	$(call run,$(ECO_PART)/logs/6_finish.log,env BUILD_DIR=$(ECO_PART) $(OPENROAD) flow/part/finish.tcl)
	@grep -E "^(worst slack|tns)" $(ECO_PART)/reports/6_final_timing.txt

$(ECO_PART)/final.gds: $(ECO_PART)/final.def flow/part/stream.py $(MACRO_LEFS)
	$(call run,$(ECO_PART)/logs/6_stream.log,$(PYTHON_EXE) flow/part/stream.py \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_PART)/final.def --top $(DESIGN) \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEF) $(abspath $(MACRO_LEFS)) \
	    --gds $(CELL_GDS) --black-box $(BANK_MASTER) --out $@)
	@tail -n 1 $(ECO_PART)/logs/6_stream.log

# Power grid and bank placements against the base. Sign-off's frozen check
# of the ECO partition has no item for the supply nets' wiring, so this
# comparison stands beside it: every special wire and via of the supply nets
# and the four bank placements, shape by shape (tools/grid_compare.py). The
# report is kept only when it passes.
ECO_GRID_BASE = $(CURDIR)/build/galeras_part/final.def
$(ECO_PART)/reports/grid.txt: $(ECO_GRID_BASE) $(ECO_PART)/final.def tools/grid_compare.py
	@mkdir -p $(@D)
	@python3 tools/grid_compare.py --macro $(BANK_MASTER) --macros 4 $(ECO_GRID_BASE) $(ECO_PART)/final.def \
	    > $@.next; status=$$?; cat $@.next; \
	    if [ $$status -ne 0 ]; then rm -f $@.next; exit 1; fi
	@mv $@.next $@

$(ECO_PART)/views/galeras_part.lef: $(ECO_PART)/final.odb flow/part/abstract.tcl
	$(call run,$(ECO_PART)/logs/7_abstract_lef.log,env BUILD_DIR=$(ECO_PART) ABSTRACT=lef $(OPENROAD) flow/part/abstract.tcl)
$(ECO_PART)/views/galeras_part_%.lib: $(ECO_PART)/final.odb $(ECO_PART)/final.spef flow/part/abstract.tcl $(TIMING_INPUTS)
	$(call run,$(ECO_PART)/logs/7_abstract_$*.log,env BUILD_DIR=$(ECO_PART) ABSTRACT=$* $(OPENROAD) flow/part/abstract.tcl)
$(ECO_PART)/views/galeras_part_%.sdc: $(ECO_PART)/final.odb $(ECO_PART)/final.spef flow/part/abstract.tcl $(TIMING_INPUTS)
	$(call run,$(ECO_PART)/logs/7_sdc_$*.log,env BUILD_DIR=$(ECO_PART) ABSTRACT=sdc SIGNOFF_MODE=$* $(OPENROAD) flow/part/abstract.tcl)
$(ECO_PART)/views/galeras_part.v: $(ECO_PART)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_PART)/views/galeras_part.spef: $(ECO_PART)/final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ECO_PART)/views/galeras_part.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

endif

# ------------------------------------------------------------------------------
# Top of the ECO revision
# ------------------------------------------------------------------------------
# The top's RTL, netlist and layout do not change, and the partition keeps its
# abstract, so the top's final files are copied from the base and only the
# GDS is streamed again with the ECO partition's layout in it. Sign-off times
# the copy with the ECO partition's views (signoff/galeras_eco.toml).
ifeq ($(LEVEL),galeras)

ECO_TOP     = $(ECO_DIR)/galeras
ECO_TOP_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(ECO_DIR)/galeras_part/final.gds

eco-top: $(ECO_TOP)/final.odb $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final.gds \
         $(ECO_TOP)/reports/frozen.txt

# The copy holds only while the ECO partition keeps the base's abstract, and
# sign-off's frozen check cannot judge it, because its start would be the
# final layout itself. This comparison stands in: every final file of the
# ECO top against the base's, and the two partition abstracts.
BASE_PART_LEF ?= build/galeras_part/views/galeras_part.lef
ECO_PART_LEF  ?= $(ECO_DIR)/galeras_part/views/galeras_part.lef
$(ECO_TOP)/reports/frozen.txt: $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v \
                               $(ECO_TOP)/final.spef $(BASE_PART_LEF) $(ECO_PART_LEF)
	@mkdir -p $(@D)
	@for pair in "$(T)/final.odb $(ECO_TOP)/final.odb" "$(T)/final.def $(ECO_TOP)/final.def" \
	             "$(T)/final.v $(ECO_TOP)/final.v" "$(T)/final.spef $(ECO_TOP)/final.spef" \
	             "$(BASE_PART_LEF) $(ECO_PART_LEF)"; do \
	    if cmp -s $$pair; then echo "PASS: same content, $$pair"; else echo "FAIL: content differs, $$pair"; fi; \
	done > $@.next
	@cat $@.next
	@if grep -q "^FAIL" $@.next; then rm -f $@.next; exit 1; fi
	@mv $@.next $@

# Hand-off views of the ECO top: its own abstract, and Liberty and resolved
# SDC timed on the copied layout with the ECO partition's views.
ECO_TOP_VIEWS = $(ECO_TOP)/views/galeras.lef $(ECO_TOP)/views/galeras_SS.lib \
                $(ECO_TOP)/views/galeras_TT.lib $(ECO_TOP)/views/galeras_FF.lib \
                $(ECO_TOP)/views/galeras.v $(ECO_TOP)/views/galeras.spef \
                $(ECO_TOP)/views/galeras_func.sdc $(ECO_TOP)/views/galeras_shift.sdc
ECO_TOP_ENV   = BUILD_DIR=$(ECO_TOP) PART_VIEWS=$(ECO_DIR)/galeras_part/views
ECO_PART_LIBS = $(ECO_DIR)/galeras_part/views/galeras_part_SS.lib \
                $(ECO_DIR)/galeras_part/views/galeras_part_TT.lib \
                $(ECO_DIR)/galeras_part/views/galeras_part_FF.lib
ECO_TOP_TIMING_INPUTS = $(filter-out $(PART_LIBS),$(TOP_TIMING_INPUTS)) $(ECO_PART_LIBS)

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS)

$(ECO_TOP)/views/galeras.lef: $(ECO_TOP)/final.odb flow/top/abstract.tcl
	$(call run,$(ECO_TOP)/logs/7_abstract_lef.log,env $(ECO_TOP_ENV) ABSTRACT=lef $(OPENROAD) flow/top/abstract.tcl)
$(ECO_TOP)/views/galeras_%.sdc: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef flow/top/abstract.tcl $(ECO_TOP_TIMING_INPUTS)
	$(call run,$(ECO_TOP)/logs/7_sdc_$*.log,env $(ECO_TOP_ENV) ABSTRACT=sdc SIGNOFF_MODE=$* $(OPENROAD) flow/top/abstract.tcl)
$(ECO_TOP)/views/galeras_%.lib: $(ECO_TOP)/views/galeras_func.sdc $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef \
                                flow/top/abstract.tcl $(ECO_TOP_TIMING_INPUTS)
	$(call run,$(ECO_TOP)/logs/7_abstract_$*.log,env $(ECO_TOP_ENV) ABSTRACT=$* $(OPENROAD) flow/top/abstract.tcl)
$(ECO_TOP)/views/galeras.v: $(ECO_TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO_TOP)/views/galeras.spef: $(ECO_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# The base is named by its full path, as for the partition.
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/%: $(CURDIR)/$(T)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_DIR)/galeras_part/final.gds flow/top/stream.py
	$(call run,$(ECO_TOP)/logs/6_stream.log,klayout -b -r flow/top/stream.py -rd design=$(DESIGN) \
	    -rd def_file=$(ECO_TOP)/final.def -rd lefs="$(TOP_LEFS)" -rd gds="$(ECO_TOP_GDS)" \
	    -rd blackbox="$(GDS_BLACK_BOXES)" -rd out=$@)

endif
