include = ["signoff/nse_engine_c0.limits.toml", "signoff/nse_engine_c0_bumps.toml", "signoff/nse_engine_common.toml"]
design = "build/c1/tree/design.json"

# revision C1: the metal-only change of C0's routed database, with the RTL
# and testbench of c1/ applied to a copy of C0's tree
[vars]
layout = "build/flow/results/asap7/nse_engine/c1"
start = "build/flow/results/asap7/nse_engine/c0"

[files]
synth = "build/c1/synth/nse_engine.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the copy is the word's own bit 23, under the word's bound, so C1 adds no
# constraint of its own
[[mode]]
name = "func"
sdc = ["constraints/nse_engine_func.sdc", "constraints/nse_engine_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_engine_shift.sdc"]

[frozen]
start = "$start/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "C1 rewires spare cells placed in C0 on the signal layers M1 to M7 and their vias; the cells, the clock tree, the pins and the power grid's top layers stay as they are"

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
    "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register takes write data above bit 23"

# own checks, each shown to fail on a bad input planted in the copy's routed results
[[fault]]
name = "spare_overuse"
build = "tclsh scripts/plant_netlist_fault.tcl spare_overuse_c1 build/flow/results/asap7/nse_engine/c1/6_final.v build/flow/results/asap7/nse_engine/c1/6_final.v"
command = "make check-c1-spares"
says = "FAIL c1_held"
needs = ["build/flow/results/asap7/nse_engine/c1/6_final.v"]

[[fault]]
name = "hold_ungated"
build = "tclsh scripts/plant_netlist_fault.tcl hold_ungated build/flow/results/asap7/nse_engine/c1/6_final.v build/flow/results/asap7/nse_engine/c1/6_final.v"
command = "make c1-equiv"
says = "FAIL c1 equivalence"
needs = ["build/flow/results/asap7/nse_engine/c1/6_final.v"]

[[fault]]
name = "xor_moved_cell"
build = "python3 tests/faults/xor_moved_cell.py build/flow/results/asap7/nse_engine/c1/6_final.gds build/flow/results/asap7/nse_engine/c1/6_final.gds"
command = "make check-c1-xor"
says = "layers outside metal differ"
needs = ["build/flow/results/asap7/nse_engine/c0/6_final.gds", "build/flow/results/asap7/nse_engine/c1/6_final.gds"]
