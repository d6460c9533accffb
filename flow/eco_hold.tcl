# hold and slew ECO on the routed database, run after detailed routing (the
# speed grade's POST_DETAIL_ROUTE_TCL). Detailed routing changes the wires
# that the repairs at the tree and the global route were judged on: it left a
# few hold paths under the margin, and with the macro straps two nets of weak
# inverters over the limit of slew. This stage extracts the routed wires,
# times hold in both modes at both corners and counts the pins over their
# slew limit; it mends each hold path under ECO_HOLD_MARGIN (ps) with delay
# buffers and each slew miss by sizing or buffering (repair_design, with
# ECO_SLEW_MARGIN percent of the limit kept). Drivers listed in
# ECO_RESIZE_FILE take the cell given there: the sign-off timer reads the
# slew of their nets far higher than this one, which sees no miss to mend.
# Ports listed in ECO_SLEW_SWITCHING_PORTS lose their case analysis while
# slew is counted and mended, which finds those nets without a list.
# Only new and resized cells
# move, and only the nets they touch are routed again. A stage that finds
# nothing to mend changes nothing.
source [file dirname [info script]]/timing_report.tcl
source [file dirname [info script]]/switching_cases.tcl
source [file dirname [info script]]/eco_power.tcl

# the flow's dont-use list, which the detailed routing step leaves unset;
# a level that sets ECO_DONT_USE repairs only with the cells the flow allows
if { [info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne "" && $::env(ECO_DONT_USE) } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set margin $::env(ECO_HOLD_MARGIN)
# a level that sets ECO_RECOVER_POWER sizes cells down on paths with setup
# slack beyond ECO_POWER_SETUP_MARGIN first (flow/eco_power.tcl)
set recover [expr { [info exists ::env(ECO_RECOVER_POWER)] && $::env(ECO_RECOVER_POWER) ne "" && $::env(ECO_RECOVER_POWER) }]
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

# case analysis lifted for slew
set ::eco_switching_cases {}
if { [info exists ::env(ECO_SLEW_SWITCHING_PORTS)] && $::env(ECO_SLEW_SWITCHING_PORTS) ne "" } {
  set ::eco_switching_cases [switching_cases $::env(ECO_SLEW_SWITCHING_PORTS) {func shift}]
}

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

# pins over their slew limit, in either mode
proc eco_slew_misses {} {
  set count 0
  foreach mode {func shift} {
    set_mode $mode
    incr count [sta::max_slew_violation_count]
  }
  set_mode func
  return $count
}

# the worst slew slack as a share of its limit, in either mode; sign-off's
# net derate and its own extraction read slews a few percent higher
proc eco_slew_share {} {
  set worst {}
  foreach mode {func shift} {
    set_mode $mode
    set share [sta::max_slew_check_slack_limit]
    if { $worst eq {} || $share < $worst } {
      set worst $share
    }
  }
  set_mode func
  return $worst
}

eco_extract
set before [eco_worst_hold]
lift_cases $::eco_switching_cases func
set slew_before [eco_slew_misses]
set share_before [eco_slew_share]
hold_cases $::eco_switching_cases func
set slew_margin [expr {$::env(ECO_SLEW_MARGIN) / 100.0}]
set report [open $path w]
puts $report [format "hold ECO: worst hold slack %.1f ps after detailed routing, margin %.1f ps" $before $margin]
if { [llength $::eco_switching_cases] } {
  puts $report "slew ECO: slew counted and mended with the case analysis of $::env(ECO_SLEW_SWITCHING_PORTS) lifted"
}
puts $report [format "slew ECO: %d pins over their slew limit after detailed routing, worst slack %.1f%% of the limit, margin %.0f%%" \
  $slew_before [expr {100 * $share_before}] $::env(ECO_SLEW_MARGIN)]
close $report
write_timing_report $path "after detailed routing, extracted"

# drivers to be resized, from a file of "instance cell" lines: nets whose
# slew the sign-off timer reads over the limit while this timer does not
set resizes {}
if { [info exists ::env(ECO_RESIZE_FILE)] && $::env(ECO_RESIZE_FILE) ne "" } {
  set handle [open $::env(ECO_RESIZE_FILE)]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    if { [llength $line] != 2 || [$block findInst [lindex $line 0]] eq "NULL" } {
      error "slew ECO: unread line or no such instance in $::env(ECO_RESIZE_FILE): $line"
    }
    lappend resizes $line
  }
  close $handle
}

if { !$recover && $before >= $margin && $share_before >= $slew_margin && [llength $resizes] == 0 } {
  set report [open $path a]
  puts $report "hold ECO: nothing to mend"
  close $report
  return
}

# the repair, with every present cell locked in place
set old_insts [dict create]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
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
foreach entry $resizes {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  if { $master eq "NULL" } {
    error "slew ECO: no cell [lindex $entry 1]"
  }
  [$block findInst [lindex $entry 0]] swapMaster $master
}
if { $recover } {
  set kept [eco_recover_power $block $::env(ECO_POWER_SETUP_MARGIN)]
  set report [open $path a]
  puts $report [format "power ECO: cells sized down on paths with over %.1f ps of setup slack, %d cells of constant trees and spares kept" \
    $::env(ECO_POWER_SETUP_MARGIN) $kept]
  close $report
  set before [eco_worst_hold]
  lift_cases $::eco_switching_cases func
  set share_before [eco_slew_share]
  hold_cases $::eco_switching_cases func
}
if { $share_before < $slew_margin } {
  lift_cases $::eco_switching_cases func
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  hold_cases $::eco_switching_cases func
}
if { $before < $margin } {
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
set new_insts {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $old_insts $name] } {
    lappend new_insts $inst
  } elseif { [dict get $old_masters $name] ne [[$inst getMaster] getName] } {
    lappend resized $name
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
  set moved 0
  foreach iterm [$net getITerms] {
    if { [lsearch -exact $resized [[$iterm getInst] getName]] >= 0 } {
      set moved 1
    }
  }
  if { $moved || ![dict exists $old_nets $name] || [dict get $old_nets $name] ne [lsort $pins] } {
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
lift_cases $::eco_switching_cases func
set slew_after [eco_slew_misses]
set share_after [eco_slew_share]
hold_cases $::eco_switching_cases func
set report [open $path a]
puts $report [format "hold ECO: %d cells added, %d resized, %d nets routed again, %d routing violations, worst hold slack %.1f ps" \
  [llength $new_insts] [llength $resized] $touched $drc_count $after]
puts $report [format "slew ECO: %d pins over their slew limit after the ECO, worst slack %.1f%% of the limit" \
  $slew_after [expr {100 * $share_after}]]
close $report
write_timing_report $path "after the hold ECO, extracted"
if { $drc_count != 0 } {
  error "hold ECO: $drc_count routing violations left"
}
if { $slew_after != 0 } {
  error "slew ECO: $slew_after pins over their slew limit left"
}
