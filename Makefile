PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/chitina_dcs.toml

.PHONY: ci model-check cases cases-check sram-wrappers-check signoff-function early signoff own-checks check-chains scan-shift clock-report macro-pin-slew path-excerpts

include flow/flow.mk
include flow/eco.mk

# The ECO stage's database is the final one, which sign-off and the own checks read.
CHECKS_RESULTS = $(ECO_RESULTS)
CHECKS_LOGS = $(FLOW_WORK)/logs/sky130hd/chitina_dcs/base
IDLE_POWER_SRAM_LIB = $(FLOW_VIEWS)/lib
include scripts/checks.mk
include scripts/integration.mk
include tests/axi_reset/axi_reset.mk

# REFERENCE MODEL
model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal a fresh run of their generator.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# SRAM WRAPPERS
# The kit's SRAM models print every access, so the bench compiles copies with VERBOSE cleared. Verilator
# prints its own lines after the bench's verdict unless it runs quiet, and keeps going past an $error only
# with an error limit.
SRAM_WRAPPERS_RTL ?= rtl
SRAM_WRAPPERS_BUILD = build/sram_wrappers
SRAM_WRAPPERS_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_WRAPPERS_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

sram-wrappers-check:
	rm -rf $(SRAM_WRAPPERS_BUILD)
	mkdir -p $(SRAM_WRAPPERS_BUILD)
	for macro in $(SRAM_WRAPPERS_MACROS); do \
	    sed 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' $(SRAM_WRAPPERS_MODELS)/$$macro.v > $(SRAM_WRAPPERS_BUILD)/$$macro.v && \
	    grep -q 'parameter VERBOSE = 0 ' $(SRAM_WRAPPERS_BUILD)/$$macro.v || exit 1; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module sram_wrappers_tb \
	    --build-jobs 2 --Mdir $(SRAM_WRAPPERS_BUILD)/obj tests/sram_wrappers/sram_wrappers_tb.sv \
	    $(SRAM_WRAPPERS_RTL)/sram_256x32.sv $(SRAM_WRAPPERS_RTL)/sram_512x32.sv $(SRAM_WRAPPERS_RTL)/clock_gate.sv \
	    $(foreach macro,$(SRAM_WRAPPERS_MACROS),$(SRAM_WRAPPERS_BUILD)/$(macro).v) > $(SRAM_WRAPPERS_BUILD)/verilator.log 2>&1 \
	    || { tail -n 20 $(SRAM_WRAPPERS_BUILD)/verilator.log; exit 1; }
	$(SRAM_WRAPPERS_BUILD)/obj/Vsram_wrappers_tb +verilator+quiet +verilator+error+limit+100 > $(SRAM_WRAPPERS_BUILD)/sim.log 2>&1; \
	    cat $(SRAM_WRAPPERS_BUILD)/sim.log; test "$$(tail -n 1 $(SRAM_WRAPPERS_BUILD)/sim.log)" = "BENCH PASS"

# SIGN-OFF
# Runs before the ECO stage read an empty clock pad list.
SIGNOFF_NO_ECO = -D clock_pads=signoff/no_clock_pads.toml

signoff-function:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_NO_ECO) --only lock,design,bench,coverage,mutants -j 8

# The placed database's constraints and taps, in every mode and corner.
early: place
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_NO_ECO) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

ci: model-check cases-check sram-wrappers-check axi-reset-check signoff-function place check-floorplan check-chains early

# SCAN CHAINS
CHECK_CHAINS_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-chains:
	CHECK_CHAINS_ODB=$(abspath $(CHECK_CHAINS_ODB)) openroad -no_init -no_splash -exit scripts/check_chains.tcl

scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO_RESULTS)/6_final.v --chains $(FLOW_RESULTS)/scan_chains.txt \
	    --out build/checks/scan_shift

# CLOCK TREE
clock-report:
	CLOCK_REPORT_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_REPORT_VIEWS=$(FLOW_VIEWS) \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl

# SRAM INPUT SLEW
macro-pin-slew:
	MACRO_PIN_SLEW_ODB=$(ECO_RESULTS)/6_final.odb MACRO_PIN_SLEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -exit scripts/macro_pin_slew.tcl

# WORST PATHS
# Excerpts of the worst setup and hold paths of each mode and corner from the last full sign-off run.
PATHS_TITLE ?= Worst paths
PATHS_OUT ?= build/worst_paths.rst

path-excerpts:
	$(PYTHON) scripts/path_excerpts.py --timing build/signoff/chitina_dcs/timing --title "$(PATHS_TITLE)" --out $(PATHS_OUT)

# FULL SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any of them did.
own-checks:
	$(MAKE) -k check-floorplan CHECK_FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb check-chains CHECK_CHAINS_ODB=$(ECO_RESULTS)/6_final.odb \
	    scan-shift clock-report macro-pin-slew hold-share idle-power four-state

# The flow ends with the ECO stage, and the base variant's final database is the [frozen] start of sign-off.
# The hand-off views, sign-off, own checks and integration figures all run even when one of them fails.
SIGNOFF_THREADS ?= 8

signoff: finish eco
	status=0; \
	$(MAKE) handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) integration-figures || status=1; \
	exit $$status
