# spare groups come first, so that their flops join the chains
set hook_dir [file dirname [info script]]
source $hook_dir/clock_port.tcl
source $hook_dir/spare_cells.tcl
write_db $::env(RESULTS_DIR)/3_3_place_gp_spares.odb
write_def $::env(RESULTS_DIR)/3_3_place_gp_spares.def
source $hook_dir/scan_chains.tcl
