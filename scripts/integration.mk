INTEGRATION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
INTEGRATION_PROJECT := $(abspath $(INTEGRATION_DIR)/..)

PYTHON ?= /usr/bin/python3
FLOW_RESULTS ?= $(INTEGRATION_PROJECT)/build/flow/results/sky130hd/chitina_dcs/base
ECO_RESULTS ?= $(INTEGRATION_PROJECT)/build/flow/results/sky130hd/chitina_dcs/eco
FLOW_HANDOFF ?= $(INTEGRATION_PROJECT)/build/flow/handoff

.PHONY: integration-figures

# INTEGRATION FIGURES
# The final database is the ECO stage's. A run without an ECO stage gives its base results as ECO_RESULTS.
# The chain list is written once, in the base results, and the ECO stage keeps the chains.
# The sign-off folder must be the one that judged this database, which the report's checksum shows.
INTEGRATION_SIGNOFF ?= $(INTEGRATION_PROJECT)/build/signoff/chitina_dcs
INTEGRATION_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
INTEGRATION_LEF ?= $(FLOW_HANDOFF)/chitina_dcs.lef
INTEGRATION_OUT ?= $(INTEGRATION_PROJECT)/build/integration
INTEGRATION_THREADS ?= 3

# One session for each mode and corner, since each timing session holds one SDC and one corner's parasitics.
integration-figures:
	mkdir -p $(INTEGRATION_OUT)
	$(PYTHON) $(INTEGRATION_DIR)/integration_figures.py --report $(abspath $(INTEGRATION_SIGNOFF))/report.json \
	    --odb $(abspath $(ECO_RESULTS))/6_final.odb \
	    --limits $(INTEGRATION_PROJECT)/signoff/chitina_dcs.limits.toml --chains $(abspath $(INTEGRATION_CHAINS)) \
	    --lef $(abspath $(INTEGRATION_LEF)) > $(INTEGRATION_OUT)/signoff.txt || { cat $(INTEGRATION_OUT)/signoff.txt; exit 1; }
	for mode in func shift; do \
	    for corner in ss tt ff; do \
	        log=$(INTEGRATION_OUT)/$${mode}_$${corner}.log; \
	        INTEGRATION_RESULTS=$(abspath $(ECO_RESULTS)) INTEGRATION_SIGNOFF=$(abspath $(INTEGRATION_SIGNOFF)) \
	            INTEGRATION_MODE=$$mode INTEGRATION_CORNER=$$corner \
	            openroad -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit $(INTEGRATION_DIR)/integration_figures.tcl \
	            > $$log 2>&1 || { grep -E '^(integration_figures|Error)' $$log; exit 1; }; \
	    done; \
	done
	cat $(INTEGRATION_OUT)/func_ss.log $(INTEGRATION_OUT)/func_tt.log $(INTEGRATION_OUT)/func_ff.log \
	    $(INTEGRATION_OUT)/shift_ss.log $(INTEGRATION_OUT)/shift_tt.log $(INTEGRATION_OUT)/shift_ff.log \
	    | grep -E '^(macro|pin|supply_pin|strap|insertion|skew|macro_offset|budget_reference)[[:space:]]' | awk '!seen[$$0]++' > $(INTEGRATION_OUT)/layout_timing.txt
	cat $(INTEGRATION_OUT)/layout_timing.txt $(INTEGRATION_OUT)/signoff.txt
