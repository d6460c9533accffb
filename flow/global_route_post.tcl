source [file dirname [info script]]/timing_report.tcl

# shift mode hold
# the two clocks are asynchronous in the functional mode, which times no hold
# between them, while the shift mode clocks both from one tester edge and
# times every path between them. hold is repaired once more with both modes
# loaded, at the same margin but only where it is missed, so that the cells
# of the functional repair keep their names and sizes. the timer's first
# named mode replaces its default one and drops what was read into it, so the
# functional constraints of the stage are read again under their own name.
set_mode func
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing

# slack on the global route's parasitics, after its repair
set path $::env(REPORTS_DIR)/5_1_grt_timing.rpt
file delete $path
set report [open $path w]
puts $report [format "worst hold slack in the shift mode, fast corner %.1f ps" \
  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -scenes shift_fast -sort_by_slack] 0] slack]]]
close $report
write_timing_report $path "after global routing and repair"
