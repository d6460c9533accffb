# path classes of one saved stage of the flow: PATH_CLASSES_STAGE names the
# stage (3_place, 4_cts, 5_1_grt, 6_final), PATH_CLASSES_FILE the report
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATH_CLASSES_STAGE)
load_design $stage.odb $stage.sdc
# the constraints are read again, since they name the scan lockup latches;
# once the tree is built, the port delays follow its mean arrival
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_FILE)
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
# extracted wires once routed, the global route's after it, else placement
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage eq "6_final" && [file exists $spef]} {
    read_spef $spef
} elseif {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} elseif {$stage eq "6_final"} {
    error "path classes: no extracted wires in $spef"
} else {
    estimate_parasitics -placement
}
source $::env(PATH_CLASSES_LIB)
path_classes_report $::env(PATH_CLASSES_FILE) "stage $stage"
