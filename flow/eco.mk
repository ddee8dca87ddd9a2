.PHONY: eco

# ECO ON THE ROUTED DATABASE
# The eco variant starts from the base variant's routed database, and the stock finish steps complete it.
# A second round stopped with EST-0104 (inconsistent parasitics state) on R16, so one round is the default.
ECO_ROUNDS ?= 1
ECO_OVERLOAD_BUFFER ?= sky130_fd_sc_hd__buf_8
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco ECO_BASE_RESULTS=$(FLOW_RESULTS) ECO_ROUNDS=$(ECO_ROUNDS) \
    ECO_OVERLOAD_BUFFER=$(ECO_OVERLOAD_BUFFER)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_MK_DIR)/eco.tcl $(FLOW_MK_DIR)/eco.mk
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The stock do-6_final.sdc copies 5_route.sdc, which the eco variant does not have.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds
