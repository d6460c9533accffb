source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the constraints are read again, since they name the scan lockup latches,
# which stitching added after the floorplan
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_worst_paths.txt w]

# utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# worst setup paths at the slow corner
# stages are the cells between the launching register and the endpoint,
# buffers included.
set rows {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set names {}
  foreach pin [[$path_end path] pins] {
    if { ![$pin is_top_level_port] && [get_property $pin direction] eq "output" } {
      lappend names [get_full_name $pin]
    }
  }
  set stages [expr {[llength $names] - [lsearch $names [get_full_name $start]] - 1}]
  lappend rows [list [sta::time_sta_ui [$path_end slack]] [get_full_name $start] \
    [get_full_name [get_property $path_end endpoint]] $stages]
}
set rows [lrange [lsort -real -index 0 $rows] 0 9]
puts $report [format "worst setup slack at the slow corner %.1f ps" [lindex $rows 0 0]]
puts $report [format "%-56s %-56s %9s %6s" startpoint endpoint slack_ps stages]
foreach row $rows {
  lassign $row slack start end stages
  puts $report [format "%-56s %-56s %9.1f %6d" $start $end $slack $stages]
}
close $report

# congestion
# a trial global route, which is not saved, estimates the overflow.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
