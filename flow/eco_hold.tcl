# hold ECO on the routed database, run after detailed routing (the speed
# grade's POST_DETAIL_ROUTE_TCL). Detailed routing changes the wires that
# the repairs at the tree and the global route were judged on, and left a
# few hold paths under the margin there. This stage extracts the routed
# wires, times hold in both modes at both corners, and mends each path that
# is under ECO_HOLD_MARGIN (ps) with delay buffers; only the new cells move,
# and only the nets they touch are routed again. A stage that finds nothing
# to mend changes nothing.
source [file dirname [info script]]/timing_report.tcl

set margin $::env(ECO_HOLD_MARGIN)
set block [ord::get_db_block]
set path $::env(REPORTS_DIR)/5_2_eco_hold.rpt
file delete $path

# the shift mode, as at the global route: the constraints of the stage under
# their own mode's name, then the shift constraints with scenes of their own
set_mode func
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# extracted wires at both corners
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco_hold.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  file delete $spef
}

# worst hold slack over every scene, in ps
proc eco_worst_hold {} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

eco_extract
set before [eco_worst_hold]
set report [open $path w]
puts $report [format "hold ECO: worst hold slack %.1f ps after detailed routing, margin %.1f ps" $before $margin]
close $report
write_timing_report $path "after detailed routing, extracted"

if { $before >= $margin } {
  set report [open $path a]
  puts $report "hold ECO: nothing to mend"
  close $report
  return
}

# the repair, with every present cell locked in place
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
set old_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set old_nets [$net getName] [lsort $pins]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
set new_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] } {
    lappend new_insts $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $old_insts {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}

# the nets whose pins changed are routed again
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if { ![dict exists $old_nets $name] || [dict get $old_nets $name] ne [lsort $pins] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_hold_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [detailed_route_num_drvs]

eco_extract
set after [eco_worst_hold]
set report [open $path a]
puts $report [format "hold ECO: %d cells added, %d nets routed again, %d routing violations, worst hold slack %.1f ps" \
  [llength $new_insts] $touched $drc_count $after]
close $report
write_timing_report $path "after the hold ECO, extracted"
if { $drc_count != 0 } {
  error "hold ECO: $drc_count routing violations left"
}
