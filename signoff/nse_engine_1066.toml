include = ["signoff/nse_engine_1066.limits.toml", "signoff/nse_engine_1066_bumps.toml", "signoff/nse_engine_common.toml"]
design = "build/g1066/tree/design.json"

# speed grade 1066: B0's function with clk_core at 0.9375 ns, synthesized and
# laid out in full in A0's tile, from a copy of the tree with eco/'s and
# grade/'s patches applied. The power grid is A0's with M5 straps of its own
# over each macro; the bumps' feed points are those of the grade's worst
# offset of each rail (make bump-sources-current-g1066 compares them).
[vars]
layout = "build/flow/results/asap7/nse_engine/g1066"

[files]
synth = "$layout/1_2_yosys.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nse_engine_1066_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_engine_1066_shift.sdc"]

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
build = "tclsh scripts/plant_netlist_fault.tcl scan_cut build/flow/results/asap7/nse_engine/g1066/6_final.v build/flow/results/asap7/nse_engine/g1066/6_final.v build/flow/results/asap7/nse_engine/g1066/scan_chains.txt"
command = "make check-g1066-scan"
says = "FAIL scan chain 3"
needs = ["build/flow/results/asap7/nse_engine/g1066/6_final.v", "build/flow/results/asap7/nse_engine/g1066/scan_chains.txt"]

[[fault]]
name = "ready_without_reset"
build = "tclsh scripts/plant_netlist_fault.tcl ready_unknown build/flow/results/asap7/nse_engine/g1066/6_final.v build/flow/results/asap7/nse_engine/g1066/6_final.v"
command = "make check-g1066-xprop"
says = "FAIL final query_ready"
needs = ["build/flow/results/asap7/nse_engine/g1066/6_final.v", "build/g1066/synth/nse_engine.v"]

[[fault]]
name = "spare_group_removed"
build = "FAULT_KIND=spare_group FAULT_INPUT=build/flow/results/asap7/nse_engine/g1066/6_final.def FAULT_OUTPUT=build/flow/results/asap7/nse_engine/g1066/6_final.def openroad -no_init -threads 4 -exit scripts/plant_layout_fault.tcl"
command = "make check-g1066-layout"
says = "FAIL spare_reach"
needs = ["build/flow/results/asap7/nse_engine/g1066/6_final.def"]

[[fault]]
name = "threshold_one"
build = "tclsh scripts/plant_netlist_fault.tcl threshold_one build/flow/results/asap7/nse_engine/g1066/6_final.v build/flow/results/asap7/nse_engine/g1066/6_final.v"
command = "make g1066-equiv"
says = "FAIL g1066 equivalence"
needs = ["build/flow/results/asap7/nse_engine/g1066/6_final.v"]
