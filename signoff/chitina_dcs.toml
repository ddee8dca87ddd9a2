include = ["signoff/chitina_dcs.limits.toml", "$clock_pads"]
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[vars]
flow = "build/flow"                # the flow's WORK_HOME, FLOW_BUILD in flow/flow.mk
variant = "eco"                    # the final database, written by the ECO stage from the base variant's
clock_pads = "$flow/results/sky130hd/chitina_dcs/eco/clock_pads.toml"   # [frozen] except, written by the ECO stage

[files]
synth = "$flow/results/sky130hd/chitina_dcs/base/1_2_yosys.v"
odb = "$flow/results/sky130hd/chitina_dcs/$variant/6_final.odb"
gds = "$flow/results/sky130hd/chitina_dcs/$variant/6_final.gds"

# ECO
# The stage only resizes and buffers, pads early clock gates and groups, reroutes the nets it touched and adds
# diodes. Met5 and via4 carry only the power grid, since signal routing ends at met4.
# With -D variant=base the routed database before the ECO is judged against itself here.
[frozen]
start = "$flow/results/sky130hd/chitina_dcs/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = """The clock tree may differ only where the ECO's clock skew step put a clkbuf_1 ahead of an early gate or
group, which changes the pad and the gate or group it drives. The stage writes exactly those names to the except
list in its clock_pads.toml, so any other change of the tree fails."""

[timing]
max_slew_ns = 1.5                # set_max_transition in both SDCs, the cells' Liberty limit
max_delay_ns = 6.0               # reset ports into their synchronizers

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The chain ports have no budget in the specification. In func mode they idle, and get half of core_clk's period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

# Shift mode has no budgets in the specification, so every port gets a fifth of scan_clk's period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = [
    "u_window/u_table/u_macro/addr0",
    "u_window/u_table/u_macro/addr1",
    "u_window/u_table/u_macro/wmask0",
    "u_fft/u_delay256/u_macro/addr0",
    "u_fft/u_delay256/u_macro/addr1",
    "u_fft/u_delay256/u_macro/wmask0",
    "u_fft/u_delay128/u_macro/addr0",
    "u_fft/u_delay128/u_macro/addr1",
    "u_fft/u_delay128/u_macro/wmask0",
    "u_fft/u_twiddle/u_macro/addr0",
    "u_fft/u_twiddle/u_macro/addr1",
    "u_fft/u_twiddle/u_macro/wmask0",
    "u_rotacc/u_accum_i/u_macro/addr0",
    "u_rotacc/u_accum_i/u_macro/addr1",
    "u_rotacc/u_accum_i/u_macro/wmask0",
    "u_rotacc/u_accum_q/u_macro/addr0",
    "u_rotacc/u_accum_q/u_macro/addr1",
    "u_rotacc/u_accum_q/u_macro/wmask0",
    "u_rotacc/u_bins/u_macro/addr0",
    "u_rotacc/u_bins/u_macro/addr1",
    "u_rotacc/u_bins/u_macro/wmask0"
]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, below what any standard cell drives; the SDC's limit holds them here, and scripts/macro_pin_slew.tcl holds every SRAM input to the macro's default of 0.5 ns"

# SCAN
# Synthesis merges registers whose next states are equal, and the comparison with the RTL then finds no partner for
# these (run R08). What they feed is compared by the random runs.
[[retimed]]
registers = [
    "u_window.stage_valid*", "u_window.stage_first*", "u_window.stage_last*", "u_window.stage_keep*",
    "u_window.slot_run_q", "u_window.slot_last_q", "u_window.slot_good_q",
    "u_line.split_low[31]", "u_line.split_low[32]", "u_line.g_stage[14].valid",
    "u_rotacc.u_gain_i.product_high[0]", "u_rotacc.u_gain_q.product_high[0]",
    "s_axi_bresp[1]", "s_axi_awready", "fit_valid",
]
reason = "synthesis merges registers with equal next states, and their names then pair with none of the final netlist's"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops in the floorplan step, and chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response code is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and table word is 32 bits wide and word-aligned, so the byte offset within a word is not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock source to another, so that shift holds across the change"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous at the block edge and pass two-stage synchronizers in each domain that reads them"
