# The routed block of one revision with both corners' parasitics and one
# mode's constraints, read as the sign-off run reads them; sourced by the
# hand-off sessions that write and compare constraints.
set mode $::env(HANDOFF_MODE)
set corners {slow fast}

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set_mode $mode
foreach corner $corners {
  read_spef -name $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
}

# the port budgets follow the routed tree, as in the flow after clock tree
# synthesis
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}
