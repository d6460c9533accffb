lassign $argv lanes out_dir form threads sdc
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

# libraries, slow corner
# LVT is named first and gives the flops; the macros come last so that the first library sets the units
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/fakeram_256x128.lef $kit/lef/fakeregfile_128x64.lef]
flow_source $kit/setRC.tcl

# cells left out
# the fractional-drive cells are barred as in the router's platform settings
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7*]
# scan flops come with the scan swap after the floorplan
set_dont_use [list SDF*]
# DFFHQx4 and the set/reset flop have no scan twin, and the design has no latch or falling-edge flop
set_dont_use [list DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFLQN* DHL* DLL*]
# flops and clock cells come from LVT alone
set_dont_use [list DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# -needed_arms keeps the choices whose selects are unknown after power-up as gates where the
# cells would otherwise show x that the RTL does not
# spare configuration and status bits and the query threshold are flops with tied inputs, which
# are kept so that a metal-only revision can rewire them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# design
read_rtl -top nse_engine -parameter NUM_LANES=$lanes {*}$rtl_files

# the trial keeps every module apart to count cells by unit
if {$form eq "units"} {
    set_keep_hierarchy -all
}
read_sdc -read_dir /opt/signoff $sdc

# clock gates, inside their wrapper as u_cell, stay also where they are always open
set gates [get_cells -hierarchical *.u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

set_thread_count $threads
if {$form eq "flat"} {
    synthesize -stages $out_dir/stages
} else {
    synthesize
}

# results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# threshold voltage mix
set mix [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr mix $vt
    }
}
set cells 0
foreach count [dict values $mix] {
    incr cells $count
}
set share [expr {100.0 * [dict get $mix SL] / max($cells, 1)}]
set channel [open $out_dir/vt.txt w]
puts $channel [format "cells %d LVT %d RVT %d SLVT %d SLVT_percent %.1f" $cells \
    [dict get $mix L] [dict get $mix R] [dict get $mix SL] $share]
close $channel
write_netlist $out_dir/nse_engine.v
