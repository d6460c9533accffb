# Constraints of one mode for the hand-off, written out resolved.
# The project's constraints count the port budgets from the mean clock arrival
# at the registers through the sign-off command's procedures, which a top may
# not have. Read on the routed block with both corners' parasitics, as the
# sign-off run reads them, each budget resolves to a delay against the
# reference pin of the register nearest the mean arrival at both corners, and
# the written file holds plain SDC commands only.
source [file join [file dirname [info script]] handoff_load.tcl]
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
