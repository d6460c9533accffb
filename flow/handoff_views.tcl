set corner $::env(HANDOFF_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# parasitics
# the platform's rules hold one process model, which every corner takes
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# timing model
# the port budgets follow the routed tree, as in the flow after clock tree
# synthesis
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name nse_engine_$corner -cell_name nse_engine $::env(HANDOFF_LIB)
