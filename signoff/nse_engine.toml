include = ["signoff/nse_engine.limits.toml", "signoff/nse_engine_bumps.toml", "signoff/nse_engine_common.toml"]
design = "design.json"

# the layout's folder; a copy of it can be judged with -D layout=FOLDER
[vars]
layout = "build/flow/results/asap7/nse_engine/base"

[files]
synth = "$layout/1_2_yosys.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nse_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_engine_shift.sdc"]

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
    "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no register takes write data above bit 21"

# own checks, each shown to fail on a bad input planted in the copy's routed results
[[fault]]
name = "scan_chain_cut"
build = "tclsh scripts/plant_netlist_fault.tcl scan_cut build/flow/results/asap7/nse_engine/base/6_final.v build/flow/results/asap7/nse_engine/base/6_final.v build/flow/results/asap7/nse_engine/base/scan_chains.txt"
command = "make check-scan"
says = "FAIL scan chain 3"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.v", "build/flow/results/asap7/nse_engine/base/scan_chains.txt"]

[[fault]]
name = "ready_without_reset"
build = "tclsh scripts/plant_netlist_fault.tcl ready_unknown build/flow/results/asap7/nse_engine/base/6_final.v build/flow/results/asap7/nse_engine/base/6_final.v"
command = "make check-xprop"
says = "FAIL final query_ready"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.v", "build/synth/nse_engine.v"]

[[fault]]
name = "slvt_swap"
build = "FAULT_KIND=slvt FAULT_INPUT=build/flow/results/asap7/nse_engine/base/6_final.def FAULT_OUTPUT=build/flow/results/asap7/nse_engine/base/6_final.def openroad -no_init -threads 4 -exit scripts/plant_layout_fault.tcl"
command = "make check-layout"
says = "FAIL slvt_share"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.def"]

[[fault]]
name = "spare_group_removed"
build = "FAULT_KIND=spare_group FAULT_INPUT=build/flow/results/asap7/nse_engine/base/6_final.def FAULT_OUTPUT=build/flow/results/asap7/nse_engine/base/6_final.def openroad -no_init -threads 4 -exit scripts/plant_layout_fault.tcl"
command = "make check-layout"
says = "FAIL spare_reach"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.def"]

[[fault]]
name = "layout_chain_cut"
build = "FAULT_KIND=chain_cut FAULT_INPUT=build/flow/results/asap7/nse_engine/base/6_final.def FAULT_OUTPUT=build/flow/results/asap7/nse_engine/base/6_final.def openroad -no_init -threads 4 -exit scripts/plant_layout_fault.tcl"
command = "make check-layout"
says = "FAIL scan_chains"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.def"]

[[fault]]
name = "m7_track_wire"
build = "FAULT_KIND=m7_wire FAULT_INPUT=build/flow/results/asap7/nse_engine/base/6_final.def FAULT_OUTPUT=build/flow/results/asap7/nse_engine/base/6_final.def openroad -no_init -threads 4 -exit scripts/plant_layout_fault.tcl"
command = "make check-layout"
says = "FAIL m7_signals"
needs = ["build/flow/results/asap7/nse_engine/base/6_final.def"]
