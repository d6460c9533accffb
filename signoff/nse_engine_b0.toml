include = ["signoff/nse_engine.limits.toml", "signoff/nse_engine_bumps.toml", "signoff/nse_engine_common.toml"]
design = "build/b0/tree/design.json"

# revision B0: the metal-only change of A0's routed database, with the RTL
# and testbench of eco/ applied to a copy of the tree
[vars]
layout = "build/flow/results/asap7/nse_engine/b0"
start = "build/flow/results/asap7/nse_engine/base"

[files]
synth = "build/b0/synth/nse_engine.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# B0 adds the bound of its one new path from the configuration holding register
[[mode]]
name = "func"
sdc = ["constraints/nse_engine_func.sdc", "constraints/nse_engine_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_engine_shift.sdc"]

[frozen]
start = "$start/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "B0 rewires spare and tie cells placed in A0 on the signal layers M1 to M7 and their vias; the cells, the clock tree, the pins and the power grid's top layers stay as they are"

# the change itself: spare cells rewired, none added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register takes write data above bit 22"

# own checks, each shown to fail on a bad input planted in the copy's routed results
[[fault]]
name = "spare_overuse"
build = "tclsh scripts/plant_netlist_fault.tcl spare_overuse build/flow/results/asap7/nse_engine/b0/6_final.v build/flow/results/asap7/nse_engine/b0/6_final.v"
command = "make check-b0-spares"
says = "FAIL b0_cap"
needs = ["build/flow/results/asap7/nse_engine/b0/6_final.v"]

[[fault]]
name = "threshold_one"
build = "tclsh scripts/plant_netlist_fault.tcl threshold_one build/flow/results/asap7/nse_engine/b0/6_final.v build/flow/results/asap7/nse_engine/b0/6_final.v"
command = "make b0-equiv"
says = "FAIL b0 equivalence"
needs = ["build/flow/results/asap7/nse_engine/b0/6_final.v"]

[[fault]]
name = "xor_moved_cell"
build = "python3 tests/faults/xor_moved_cell.py build/flow/results/asap7/nse_engine/b0/6_final.gds build/flow/results/asap7/nse_engine/b0/6_final.gds"
command = "make check-xor"
says = "layers outside metal differ"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.gds", "build/flow/results/asap7/nse_engine/b0/6_final.gds"]
