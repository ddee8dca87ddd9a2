CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_DIR)/..)

PYTHON ?= /usr/bin/python3
CHECKS_RESULTS ?= $(CHECKS_PROJECT)/build/flow/results/sky130hd/chitina_dcs/eco
CHECKS_LOGS ?= $(CHECKS_PROJECT)/build/flow/logs/sky130hd/chitina_dcs/base
CHECKS_BUILD ?= $(CHECKS_PROJECT)/build/checks
CHECKS_THREADS ?= 3

.PHONY: four-state idle-power hold-share

# FOUR-STATE SIMULATION
# The root holds design.json and the RTL that it names.
FOUR_STATE_ROOT ?= $(CHECKS_PROJECT)

four-state:
	$(PYTHON) $(CHECKS_DIR)/four_state_sim.py --root $(abspath $(FOUR_STATE_ROOT)) --out $(CHECKS_BUILD)/four_state

# IDLE POWER
IDLE_POWER_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
IDLE_POWER_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
IDLE_POWER_SRAM_LIB ?= $(CHECKS_PROJECT)/build/flow/views/lib

idle-power:
	$(PYTHON) $(CHECKS_DIR)/idle_power.py --netlist $(abspath $(IDLE_POWER_NETLIST)) --spef $(abspath $(IDLE_POWER_SPEF)) \
	    --sram-lib $(abspath $(IDLE_POWER_SRAM_LIB)) --threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/idle_power

# HOLD-BUFFER SHARE
HOLD_SHARE_ODB ?= $(CHECKS_RESULTS)/6_final.odb
HOLD_SHARE_METRICS ?= $(CHECKS_LOGS)/4_1_cts.json $(CHECKS_LOGS)/5_1_grt.json

hold-share:
	HOLD_SHARE_ODB=$(abspath $(HOLD_SHARE_ODB)) HOLD_SHARE_METRICS="$(abspath $(HOLD_SHARE_METRICS))" \
	    openroad -no_init -no_splash -exit $(CHECKS_DIR)/hold_share.tcl
