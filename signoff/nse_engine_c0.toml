include = ["signoff/nse_engine_c0.limits.toml", "signoff/nse_engine_c0_bumps.toml", "signoff/nse_engine_common.toml"]
design = "build/c0/tree/design.json"

# revision C0: B0's function at 900 MHz, synthesized and laid out in full in
# A0's tile with A0's pins, macro placement and power grid, from a copy of the
# tree with eco/'s and c0/'s patches applied. Power and IR drop are taken over
# the workload's saturated window.
[vars]
layout = "build/flow/results/asap7/nse_engine/c0"

[files]
synth = "$layout/1_2_yosys.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nse_engine_func.sdc", "constraints/nse_engine_c0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_engine_shift.sdc"]

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register takes write data above bit 22"

# own checks on the grade's routed results, each shown to fail on a bad input
# planted in the copy's results
[[fault]]
name = "scan_chain_cut"
build = "tclsh scripts/plant_netlist_fault.tcl scan_cut build/flow/results/asap7/nse_engine/c0/6_final.v build/flow/results/asap7/nse_engine/c0/6_final.v build/flow/results/asap7/nse_engine/c0/scan_chains.txt"
command = "make check-c0-scan"
says = "FAIL scan chain 3"
needs = ["build/flow/results/asap7/nse_engine/c0/6_final.v", "build/flow/results/asap7/nse_engine/c0/scan_chains.txt"]

[[fault]]
name = "ready_without_reset"
build = "tclsh scripts/plant_netlist_fault.tcl ready_unknown build/flow/results/asap7/nse_engine/c0/6_final.v build/flow/results/asap7/nse_engine/c0/6_final.v"
command = "make check-c0-xprop"
says = "FAIL final query_ready"
needs = ["build/flow/results/asap7/nse_engine/c0/6_final.v", "build/c0/synth/nse_engine.v"]

[[fault]]
name = "spare_group_removed"
build = "FAULT_KIND=spare_group FAULT_INPUT=build/flow/results/asap7/nse_engine/c0/6_final.def FAULT_OUTPUT=build/flow/results/asap7/nse_engine/c0/6_final.def openroad -no_init -threads 4 -exit scripts/plant_layout_fault.tcl"
command = "make check-c0-layout"
says = "FAIL spare_reach"
needs = ["build/flow/results/asap7/nse_engine/c0/6_final.def"]

[[fault]]
name = "threshold_one"
build = "tclsh scripts/plant_netlist_fault.tcl threshold_one build/flow/results/asap7/nse_engine/c0/6_final.v build/flow/results/asap7/nse_engine/c0/6_final.v"
command = "make c0-equiv"
says = "FAIL c0 equivalence"
needs = ["build/flow/results/asap7/nse_engine/c0/6_final.v"]
