include = "signoff/chitina_dcs.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/results/sky130hd/chitina_dcs/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/chitina_dcs/base/6_final.odb"
gds = "build/flow/results/sky130hd/chitina_dcs/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous at the block edge and pass two-stage synchronizers in each domain that reads them"
