FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_MK_DIR)/..)

FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_THREADS ?= 4
FFT_WIDTH ?= 13
FLOW_RTL ?= $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))

FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/chitina_dcs/base
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/chitina_dcs/eco
FLOW_VIEWS = $(FLOW_WORK)/views
# The platform sets RCX_RULES to its own pattern file after reading config.mk, so the kit's extraction
# rules, which sign-off uses, are given on the command line.
EXTRACTION_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
    WORK_HOME=$(FLOW_WORK) MACRO_VIEWS=$(FLOW_VIEWS) NUM_CORES=$(FLOW_THREADS) FFT_WIDTH=$(FFT_WIDTH) \
    VERILOG_FILES="$(abspath $(FLOW_RTL))" RCX_RULES=$(EXTRACTION_RULES)

# Each stage keeps its settings in a file that changes only with their content: those given on the
# command line, and a checksum of the stage's sections of config.mk.
define flow_setting
$(shell mkdir -p $(FLOW_WORK) && echo '$(2)' | cmp -s - $(FLOW_WORK)/$(1) || echo '$(2)' > $(FLOW_WORK)/$(1))
endef
config_section = $(shell sed -n '/^# $(1)$$/,/^# [A-Z][A-Z -]*$$/p' $(FLOW_MK_DIR)/config.mk | md5sum | cut -c1-32)
$(call flow_setting,synth.settings,FFT_WIDTH=$(FFT_WIDTH) FLOW_RTL=$(FLOW_RTL) \
    $(foreach section,MACRO.VIEWS CORNERS CONSTRAINTS SYNTHESIS,$(call config_section,$(section))))
$(call flow_setting,floorplan.settings,CORE_WIDTH_UM=$(CORE_WIDTH_UM) CORE_HEIGHT_UM=$(CORE_HEIGHT_UM) \
    $(call config_section,FLOORPLAN))
$(call flow_setting,place.settings,$(call config_section,PLACEMENT))
$(call flow_setting,cts.settings,$(call config_section,CLOCK.TREE))
$(call flow_setting,route.settings,$(call config_section,ROUTING))

.PHONY: views synth synth-count floorplan place check-place check-floorplan cts route finish handoff clean-flow

# RUN-TIME MACRO VIEWS
FLOW_VIEW_FILES = $(FLOW_VIEWS)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $(FLOW_VIEWS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(FLOW_VIEWS)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
    $(FLOW_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

views: $(FLOW_VIEW_FILES)

$(FLOW_VIEW_FILES) &: $(FLOW_MK_DIR)/macro_views.py
	/usr/bin/python3 $(FLOW_MK_DIR)/macro_views.py --out $(FLOW_VIEWS)

# SYNTHESIS
# A stage whose inputs changed is cleaned and run again, and the flow then redoes the stages after it.
# A changed SDC only reloads the netlist with it.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RTL) $(FLOW_VIEW_FILES) $(FLOW_WORK)/synth.settings
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/constraints/flow.sdc
	cp $(FLOW_PROJECT)/constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb

synth-count: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/count_cells.tcl RUN_LOG_NAME_STEM=1_count_cells

# FLOORPLAN
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan.settings $(FLOW_MK_DIR)/floorplan.tcl \
    $(FLOW_MK_DIR)/scan_swap.tcl $(FLOW_MK_DIR)/tapcell.tcl $(FLOW_MK_DIR)/pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/place.settings $(FLOW_MK_DIR)/global_place.tcl \
    $(FLOW_MK_DIR)/scan_enable.tcl $(FLOW_MK_DIR)/scan_stitch.tcl $(FLOW_MK_DIR)/pins.tcl $(FLOW_MK_DIR)/resize.tcl $(FLOW_MK_DIR)/detail_place.tcl
	$(ORFS) clean_place
	$(ORFS) place

# The placed design is checked on every call, so that a failed check never passes on a second run.
CHECK_PLACE = $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

place: $(FLOW_RESULTS)/3_place.odb
	$(CHECK_PLACE)

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/cts.settings $(FLOW_MK_DIR)/cts.tcl $(FLOW_MK_DIR)/cts_repair.tcl \
    $(FLOW_PROJECT)/constraints/skew_schedule.tcl $(FLOW_PROJECT)/constraints/flow.sdc
	$(ORFS) clean_cts
	$(ORFS) cts

cts: $(FLOW_RESULTS)/4_cts.odb

# ROUTING
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/route.settings $(FLOW_MK_DIR)/global_route.tcl $(FLOW_MK_DIR)/antennas.tcl
	$(ORFS) clean_route
	$(ORFS) route

route: $(FLOW_RESULTS)/5_route.odb

# FINISH
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) finish

finish: $(FLOW_RESULTS)/6_final.gds

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SDC by mode, and Liberty and SPEF for each corner, all from the ECO stage's
# database, which is the final one. The SDC sessions read the slow session's SPEF, so they run last.
FLOW_HANDOFF = $(FLOW_WORK)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_ORFS = $(ORFS) FLOW_VARIANT=eco run HANDOFF_DIR=$(FLOW_HANDOFF)
HANDOFF_LOGS = $(FLOW_WORK)/logs/sky130hd/chitina_dcs/eco

$(FLOW_WORK)/handoff.done: $(ECO_RESULTS)/6_final.gds $(FLOW_MK_DIR)/handoff.tcl $(FLOW_MK_DIR)/handoff_sdc.tcl \
    $(foreach mode,$(HANDOFF_MODES),$(FLOW_PROJECT)/constraints/$(mode).sdc) $(FLOW_PROJECT)/constraints/skew_schedule.tcl
	rm -rf $@ $(FLOW_HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_MK_DIR)/handoff.tcl \
	    RUN_LOG_NAME_STEM=7_handoff_$(corner) HANDOFF_CORNER=$(corner) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_MK_DIR)/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=7_handoff_sdc_$(mode) HANDOFF_MODE=$(mode) &&) true
	touch $@

# READ-BACK
# Each view is read by the tool that consumes it on every call, so that a view that fails never passes on
# a second run. The SDCs and the netlist are read with the slow cell library and the SRAM views.
HANDOFF_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(filter %.lib,$(FLOW_VIEW_FILES))
HANDOFF_THREADS ?= 3

handoff: $(FLOW_WORK)/handoff.done
	$(HANDOFF_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/readback_views.tcl RUN_LOG_NAME_STEM=7_readback_views
	HANDOFF_DIR=$(FLOW_HANDOFF) HANDOFF_LIBS="$(HANDOFF_LIBS)" yosys -q -l $(HANDOFF_LOGS)/7_readback_netlist.log \
	    -c $(FLOW_PROJECT)/scripts/readback_netlist.tcl
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_DIR=$(FLOW_HANDOFF) HANDOFF_MODE=$(mode) HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(FLOW_PROJECT)/scripts/readback_sdc.tcl &&) true

# CHECKS
check-place:
	$(CHECK_PLACE)

CHECK_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_FLOORPLAN_ODB=$(abspath $(CHECK_FLOORPLAN_ODB))

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
