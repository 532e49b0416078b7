# ------------------------------------------------------------------------------
# metal_eco.mk           Metal-only ECO of the top on its spare cells
# ------------------------------------------------------------------------------
# The routed top is edited on spare cells that the base placed and fixed:
# every cell stays where it is, fill included, and only the nets that the
# edit touches are routed again. The last stages are the base's own finish,
# stream and picture steps run on the metal build folder.
# The metal-only synthesis (make metal-synth) runs the top's flow on the
# same folder, where these rules would stand over the top's own.
METAL_ECO_DIR       ?= build/metal/galeras
ifeq ($(LEVEL),galeras)
ifneq ($(BUILD_DIR),$(METAL_ECO_DIR))

# The base is named by its full path, so that make takes it as built and
# never reruns the base flow for it.
METAL_ECO_BASE      ?= $(CURDIR)/build/galeras/final.odb
METAL_ECO_BASE_DEF  ?= $(basename $(METAL_ECO_BASE)).def
METAL_ECO_BASE_SPEF ?= $(basename $(METAL_ECO_BASE)).spef
METAL_ECO_LIBERTY   =  $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                          AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                          OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                          SEQ_LVT_SS_nldm_220123.lib))
METAL_ECO_ENV       =  BUILD_DIR=$(METAL_ECO_DIR)
METAL_ECO_FINAL     =  $(METAL_ECO_DIR)/final.odb $(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.v $(METAL_ECO_DIR)/final.spef

.PHONY: metal-eco metal-eco-test
metal-eco: $(METAL_ECO_FINAL) $(METAL_ECO_DIR)/final.gds $(METAL_ECO_DIR)/route.png $(METAL_ECO_DIR)/reports/metal_eco.txt

# ------------------------------------------------------------------------------
# Logic and route
# ------------------------------------------------------------------------------
$(METAL_ECO_DIR)/metal_1_logic.odb: $(METAL_ECO_BASE) flow/top/metal_eco.py
	@mkdir -p $(METAL_ECO_DIR)/reports
	$(call run,$(METAL_ECO_DIR)/logs/metal_1_logic.log,$(OPENROAD_PYTHON) flow/top/metal_eco.py \
	    --liberty $(METAL_ECO_LIBERTY) --nets $(METAL_ECO_DIR)/metal_1_logic.nets \
	    --report $(METAL_ECO_DIR)/reports/metal_1_logic.txt $(METAL_ECO_BASE) $@)
	@tail -n 1 $(METAL_ECO_DIR)/logs/metal_1_logic.log

$(METAL_ECO_DIR)/metal_2_route.odb: $(METAL_ECO_DIR)/metal_1_logic.odb flow/top/metal_route.tcl flow/top/routing_view.tcl \
                                flow/common/eco_route.tcl $(TOP_TIMING_INPUTS)
	@rm -f $(METAL_ECO_DIR)/metal_2_route_pins.txt
	$(call eco_tries,$(METAL_ECO_DIR)/logs/metal_2_route.log,env $(METAL_ECO_ENV) $(OPENROAD) flow/top/metal_route.tcl)
	@grep "^metal route" $(METAL_ECO_DIR)/logs/metal_2_route.log

# finish.tcl reads the 5_4_opens.odb of its build folder
$(METAL_ECO_DIR)/5_4_opens.odb: $(METAL_ECO_DIR)/metal_2_route.odb
	ln -sfn $(notdir $<) $@

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
$(METAL_ECO_FINAL) &: $(METAL_ECO_DIR)/5_4_opens.odb flow/top/finish.tcl flow/top/clock.tcl $(TOP_TIMING_INPUTS)
	$(call run,$(METAL_ECO_DIR)/logs/6_finish.log,env $(METAL_ECO_ENV) $(OPENROAD) flow/top/finish.tcl)
	@cat $(METAL_ECO_DIR)/reports/6_final_slack.txt

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.def $(PART_GDS) flow/top/stream.py
	$(call run,$(METAL_ECO_DIR)/logs/6_stream.log,klayout -b -r flow/top/stream.py -rd design=$(DESIGN) \
	    -rd def_file=$(METAL_ECO_DIR)/final.def -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_GDS)" \
	    -rd blackbox="$(GDS_BLACK_BOXES)" -rd out=$@)

$(METAL_ECO_DIR)/route.png: $(METAL_ECO_DIR)/final.odb flow/top/picture.py flow/common/layout_picture.py
	$(call run,$(METAL_ECO_DIR)/logs/6_picture.log,$(OPENROAD_PYTHON) flow/top/picture.py $(METAL_ECO_DIR)/final.odb $@)

# ------------------------------------------------------------------------------
# Timing and report
# ------------------------------------------------------------------------------
# Each corner of the base and of the result, each database in a session of
# its own
$(METAL_ECO_DIR)/reports/metal_timing_base.txt: $(METAL_ECO_BASE) $(METAL_ECO_BASE_SPEF) flow/top/metal_timing.tcl \
                                            $(TOP_TIMING_INPUTS)
	$(call run,$(METAL_ECO_DIR)/logs/metal_timing_base.log,env $(METAL_ECO_ENV) TIMING_ODB=$(METAL_ECO_BASE) \
	    TIMING_SPEF=$(METAL_ECO_BASE_SPEF) TIMING_REPORT=$@ $(OPENROAD) flow/top/metal_timing.tcl)

$(METAL_ECO_DIR)/reports/metal_timing.txt: $(METAL_ECO_FINAL) flow/top/metal_timing.tcl $(TOP_TIMING_INPUTS)
	$(call run,$(METAL_ECO_DIR)/logs/metal_timing.log,env $(METAL_ECO_ENV) TIMING_ODB=$(METAL_ECO_DIR)/final.odb \
	    TIMING_SPEF=$(METAL_ECO_DIR)/final.spef TIMING_REPORT=$@ $(OPENROAD) flow/top/metal_timing.tcl)

$(METAL_ECO_DIR)/reports/metal_eco.txt: $(METAL_ECO_DIR)/reports/metal_timing_base.txt $(METAL_ECO_DIR)/reports/metal_timing.txt \
                                    $(METAL_ECO_DIR)/final.def $(METAL_ECO_BASE_DEF) flow/top/metal_report.py
	python3 flow/top/metal_report.py --logic $(METAL_ECO_DIR)/reports/metal_1_logic.txt \
	    --route $(METAL_ECO_DIR)/reports/metal_2_route.txt --base-def $(METAL_ECO_BASE_DEF) --def $(METAL_ECO_DIR)/final.def \
	    --timing-base $(METAL_ECO_DIR)/reports/metal_timing_base.txt --timing $(METAL_ECO_DIR)/reports/metal_timing.txt \
	    --out $@
	@cat $@ | head -n 40

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The base top's view steps on the metal build folder; the partitions are the
# base's, untouched by this revision.
METAL_ECO_VIEWS = $(METAL_ECO_DIR)/views/galeras.lef $(METAL_ECO_DIR)/views/galeras_SS.lib \
                  $(METAL_ECO_DIR)/views/galeras_TT.lib $(METAL_ECO_DIR)/views/galeras_FF.lib \
                  $(METAL_ECO_DIR)/views/galeras.v $(METAL_ECO_DIR)/views/galeras.spef \
                  $(METAL_ECO_DIR)/views/galeras_func.sdc $(METAL_ECO_DIR)/views/galeras_shift.sdc
.PHONY: metal-eco-views
metal-eco-views: $(METAL_ECO_VIEWS)

$(METAL_ECO_DIR)/views/galeras.lef: $(METAL_ECO_DIR)/final.odb flow/top/abstract.tcl
	$(call run,$(METAL_ECO_DIR)/logs/7_abstract_lef.log,env $(METAL_ECO_ENV) ABSTRACT=lef $(OPENROAD) flow/top/abstract.tcl)
$(METAL_ECO_DIR)/views/galeras_%.sdc: $(METAL_ECO_DIR)/final.odb $(METAL_ECO_DIR)/final.spef flow/top/abstract.tcl \
                                      $(TOP_TIMING_INPUTS)
	$(call run,$(METAL_ECO_DIR)/logs/7_sdc_$*.log,env $(METAL_ECO_ENV) ABSTRACT=sdc SIGNOFF_MODE=$* $(OPENROAD) flow/top/abstract.tcl)
$(METAL_ECO_DIR)/views/galeras_%.lib: $(METAL_ECO_DIR)/views/galeras_func.sdc $(METAL_ECO_DIR)/final.odb \
                                      $(METAL_ECO_DIR)/final.spef flow/top/abstract.tcl $(TOP_TIMING_INPUTS)
	$(call run,$(METAL_ECO_DIR)/logs/7_abstract_$*.log,env $(METAL_ECO_ENV) ABSTRACT=$* $(OPENROAD) flow/top/abstract.tcl)
$(METAL_ECO_DIR)/views/galeras.v: $(METAL_ECO_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(METAL_ECO_DIR)/views/galeras.spef: $(METAL_ECO_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# The ECO script on the base and on two broken copies of it: one without
# spare flops, one where kernel_set cannot be found. Both must stop it.
metal-eco-test: $(METAL_ECO_BASE) tests/metal_eco_test.py flow/top/metal_eco.py
	python3 tests/metal_eco_test.py --base $(METAL_ECO_BASE)

endif
endif
