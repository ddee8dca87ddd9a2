.PHONY: eco

# ECO ON THE ROUTED DATABASE
# The eco variant starts from the base variant's routed database, and the stock finish steps complete it.
ECO_ROUNDS ?= 1
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco ECO_BASE_RESULTS=$(FLOW_RESULTS) ECO_ROUNDS=$(ECO_ROUNDS)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_MK_DIR)/eco.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The stock do-6_final.sdc copies 5_route.sdc, which the eco variant does not have.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.gds
