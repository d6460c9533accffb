source [file dirname [info script]]/timing_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path $::env(REPORTS_DIR)/6_final_checks.rpt
file delete $path

# slack on extracted parasitics
# the stock report reads the parasitics for one corner only
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
write_timing_report $path "routed and extracted"

# spare share and reach
# spares are counted against every placed instance but filler cells, and
# each logic instance against the nearest spare group's middle.
set groups [dict create]
set spares 0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master isBlock] } {
    continue
  }
  incr instances
  if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
    incr spares
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set centers {}
dict for {group points} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centers [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
set worst 0.0
set worst_name {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach center $centers {
    set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
    if { $nearest eq {} || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
set report [open $path a]
puts $report [format "spare cells %d in %d groups, %.2f%% of %d placed instances without fill" \
  $spares [dict size $groups] [expr {100.0 * $spares / $instances}] $instances]
puts $report [format "worst distance of a logic instance to a spare group %.1f um (%s)" \
  [expr {$worst / double($dbu)}] $worst_name]

# utilization
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isFiller] } {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
puts $report [format "cells and macros %.0f um2, %.1f%% of the core" [expr {$cell_area / $dbu / $dbu}] \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]
close $report

# scan chains as routed
# each chain is traced from its scan input through buffers and inverters to
# the next scan or lockup input, and the order is held to the stitching's
# list. the listing notes the inversions on each link, which hold repair may
# have added, beside the one of each flop's QN.
proc next_scan_input { net } {
  set found {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|HB)} $master_name] || [regexp {^INV} $master_name] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output ne "NULL" } {
          lappend pending [list $output [expr {$inverted ^ [string match INV* $master_name]}]]
        }
      } elseif { ($pin eq "SI" && [string match SDF* $master_name])
                 || ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) } {
        lappend found [list [$inst getName] [$inst getFirstOutput] $inverted]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list [$bterm getName] NULL $inverted]
      }
    }
  }
  return $found
}

set listing [open $::env(RESULTS_DIR)/6_final_scan_chains.txt w]
puts $listing "chain\tposition\tkind\tinstance\tlink_inversions"
set expected [dict create]
set clock_of [dict create]
set stitched [open $::env(RESULTS_DIR)/scan_chains.txt]
gets $stitched
while { [gets $stitched line] >= 0 } {
  lassign [split $line \t] chain position kind name clock
  dict lappend expected $chain $name
  dict set clock_of $name $clock
}
close $stitched
set mismatches 0
set bad_ends 0
set traced_count 0
set chain 0
while { [set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set net [$scan_in getNet]
  set traced {}
  set position 0
  while { 1 } {
    set next [next_scan_input $net]
    if { [llength $next] != 1 } {
      puts $listing "$chain\t$position\tbreak\t[llength $next] scan inputs reached\t-"
      incr mismatches
      break
    }
    lassign [lindex $next 0] name output inverted
    if { $output eq "NULL" } {
      puts $listing "$chain\t$position\tscan_out\t$name\t$inverted"
      break
    }
    set kind [expr {[string match scan_lockup_* $name] ? "lockup" : "flop"}]
    puts $listing "$chain\t$position\t$kind\t$name\t$inverted"
    lappend traced $name
    set net [$output getNet]
    incr position
  }
  if { ![dict exists $expected $chain] || $traced ne [dict get $expected $chain] } {
    incr mismatches
  }
  set first [lindex $traced 0]
  set last [lindex $traced end]
  if { [llength $traced] == 0 || ![dict exists $clock_of $first] || ![dict exists $clock_of $last]
       || [dict get $clock_of $first] ne "clk_core" || [dict get $clock_of $last] ne "clk_core"
       || [string match *sync.stage1* $last] } {
    incr bad_ends
  }
  incr traced_count [llength $traced]
  incr chain
}
close $listing
set report [open $path a]
puts $report [format "scan chains traced %d, %d elements, %d differ from the stitched order" \
  $chain $traced_count $mismatches]
puts $report [format "scan chains that start or end off clk_core or end on a synchronizer's first stage %d" $bad_ends]
close $report

# the shift simulation reads the stitched list, so a routed chain that
# differs from it stops the flow
if { $mismatches > 0 || $bad_ends > 0 } {
  error "final checks: $mismatches scan chains differ from the stitched list, $bad_ends end off clk_core flops"
}
