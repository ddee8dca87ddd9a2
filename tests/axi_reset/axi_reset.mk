# AXI RESET DURING A HANDSHAKE
# Icarus cannot read the RTL's array parameters, so Yosys elaborates it first without lowering its processes.
# Verilator is not used, since it races the gated clocks against the SRAM models' inputs. The kit's SRAM
# models are copied with VERBOSE cleared and the memory declared ahead of its first use, which Icarus requires.
AXI_RESET_RTL ?= rtl
AXI_RESET_BUILD = build/axi_reset
AXI_RESET_SOURCES = $(sort $(wildcard $(AXI_RESET_RTL)/*.sv))
AXI_RESET_SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
AXI_RESET_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
AXI_RESET_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
AXI_RESET_SECONDS ?= 240

.PHONY: axi-reset-check

axi-reset-check:
	$(if $(PDK_ROOT),,$(error PDK_ROOT is not set))
	$(if $(AXI_RESET_SOURCES),,$(error no RTL in $(AXI_RESET_RTL)))
	rm -rf $(AXI_RESET_BUILD)
	mkdir -p $(AXI_RESET_BUILD)
	for macro in $(AXI_RESET_MACROS); do \
	    sed -e 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' \
	        -e '/^ *reg *\[DATA_WIDTH-1:0\] *mem *\[0:RAM_DEPTH-1\];/d' \
	        -e '/parameter T_HOLD = /a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	        $(AXI_RESET_SRAM_KIT)/verilog/$$macro.v > $(AXI_RESET_BUILD)/$$macro.v && \
	    grep -q 'parameter VERBOSE = 0 ' $(AXI_RESET_BUILD)/$$macro.v && \
	    test "$$(grep -c 'mem \[0:RAM_DEPTH-1\];' $(AXI_RESET_BUILD)/$$macro.v)" = 1 || exit 1; \
	done
	{ echo "read_liberty -lib $(AXI_RESET_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"; \
	  for macro in $(AXI_RESET_MACROS); do echo "read_liberty -lib $(AXI_RESET_SRAM_KIT)/lib/$${macro}_TT_1p8V_25C.lib"; done; \
	  echo "read_slang --no-proc --keep-hierarchy --top chitina_dcs $(AXI_RESET_SOURCES)"; \
	  echo "hierarchy -check -top chitina_dcs"; \
	  echo "write_verilog -noattr $(AXI_RESET_BUILD)/rtl_elaborated.v"; } > $(AXI_RESET_BUILD)/elaborate.ys
	yosys -q -s $(AXI_RESET_BUILD)/elaborate.ys > $(AXI_RESET_BUILD)/yosys.log 2>&1 \
	    || { tail -n 20 $(AXI_RESET_BUILD)/yosys.log; exit 1; }
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s axi_reset_tb -o $(AXI_RESET_BUILD)/axi_reset.vvp \
	    tests/axi_reset/axi_reset_tb.sv $(AXI_RESET_BUILD)/rtl_elaborated.v \
	    $(foreach macro,$(AXI_RESET_MACROS),$(AXI_RESET_BUILD)/$(macro).v) \
	    $(AXI_RESET_CELLS)/verilog/primitives.v $(AXI_RESET_CELLS)/verilog/sky130_fd_sc_hd.v \
	    > $(AXI_RESET_BUILD)/iverilog.log 2>&1 || { tail -n 20 $(AXI_RESET_BUILD)/iverilog.log; exit 1; }
	timeout $(AXI_RESET_SECONDS) vvp -n $(AXI_RESET_BUILD)/axi_reset.vvp > $(AXI_RESET_BUILD)/sim.log 2>&1; \
	    cat $(AXI_RESET_BUILD)/sim.log; test "$$(tail -n 1 $(AXI_RESET_BUILD)/sim.log)" = "BENCH PASS"
