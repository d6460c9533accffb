# Constraints of one mode for the hand-off, written out resolved.
# The project's constraints count the port budgets from the mean clock arrival
# at the registers through the sign-off command's procedures, which a top may
# not have. Read on the routed block with both corners' parasitics, as the
# sign-off run reads them, each budget resolves to a delay against the
# reference pin of the register nearest the mean arrival at both corners, and
# the written file holds plain SDC commands only.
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
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
