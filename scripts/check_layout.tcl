if { ![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)] } {
  puts "FAIL layout inputs: CHECK_DEF names no readable file"
  exit 1
}

set passed 0
set failed 0
proc result { item ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# instance classes
# fill and decap cells (class spacer) are left out of every count. taps are
# instances but not cells of the logic.
set instances {}
set cells {}
set logic {}
set spares [dict create]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "CORE_SPACER" } {
    continue
  }
  lappend instances $inst
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if { $type eq "CORE_WELLTAP" } {
    continue
  }
  lappend cells $inst
  if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
    dict lappend spares $group $inst
  } else {
    lappend logic $inst
  }
}
if { [llength $cells] == 0 } {
  puts "FAIL layout inputs: $::env(CHECK_DEF) places no cell"
  exit 1
}

# threshold voltage
set slvt 0
set unknown_vt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  } elseif { ![regexp {_ASAP7_75t_[RL]$} $name] } {
    incr unknown_vt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result slvt_share [expr {$share <= 25.0 && $unknown_vt == 0}] \
  [format "%d of %d cells SLVT (%.2f%%), at most 25%%%s" $slvt [llength $cells] $share \
    [expr {$unknown_vt ? ", $unknown_vt cells of no known threshold voltage" : ""}]]

# spare share
set spare_count 0
dict for {group members} $spares {
  incr spare_count [llength $members]
}
set share [expr {100.0 * $spare_count / [llength $instances]}]

# a metal-only revision takes spares and can add none, so B0's share is given
# as a figure and not held to 2%
set free_count 0
dict for {group members} $spares {
  foreach inst $members {
    set free 1
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getName] ne "${group}_low" } {
        set free 0
      }
    }
    incr free_count $free
  }
}
set free_share [expr {100.0 * $free_count / [llength $instances]}]
if { [info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) in {b0 c1} } {
  result spare_share [expr {$spare_count > 0}] \
    [format "%s figure, not held to 2%% after the metal-only change: %d of %d spare cells left free, %.2f%% of %d instances" \
      [string toupper $::env(CHECK_REVISION)] $free_count $spare_count $free_share [llength $instances]]
} else {
  result spare_share [expr {$share >= 2.0 && $free_count == $spare_count}] \
    [format "%d spare cells in %d groups, %d free, %.2f%% of %d instances, at least 2%%" \
      $spare_count [dict size $spares] $free_count $share [llength $instances]]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# spare reach
# spare cells are binned by 25 um squares, so that every spare cell within
# 25 um of an instance lies in its own bin or one of the eight around it. an
# instance found nearer than the worst so far cannot change the result, so
# its search stops there.
set reach [expr {25.0 * $dbu}]
set bins [dict create]
dict for {group members} $spares {
  foreach inst $members {
    lassign [center $inst] x y
    dict lappend bins [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] [list $x $y]
  }
}
set all_spares [concat {*}[dict values $bins]]
set worst 0.0
set worst_name {}
set beyond 0
foreach inst $logic {
  lassign [center $inst] x y
  set bin_x [expr {int($x / $reach)}]
  set bin_y [expr {int($y / $reach)}]
  set nearest {}
  foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 -1 1 1 -1 1 1} {
    set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
    if { ![dict exists $bins $key] } {
      continue
    }
    foreach point [dict get $bins $key] {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if { $nearest eq {} || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest ne {} && $nearest <= $worst } {
      break
    }
  }
  if { $nearest eq {} || $nearest > $reach } {
    incr beyond
    foreach point $all_spares {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if { $nearest eq {} || $distance < $nearest } {
        set nearest $distance
      }
    }
  }
  if { $nearest ne {} && $nearest > $worst } {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
result spare_reach [expr {[llength $all_spares] > 0 && $beyond == 0}] \
  [format "worst %.1f um from a spare cell (%s), %d of %d logic instances beyond 25 um" \
    [expr {$worst / $dbu}] $worst_name $beyond [llength $logic]]

# scan chains
# each chain is followed from its scan input through buffers, inverters and
# lockup latches to the next scan input, and must end on the scan output of
# the same index.
proc scan_successors { net } {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while { [llength $waiting] > 0 } {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
        lappend found [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^(BUF|HB|INV)} $master_name] || ([string match DLL* $master_name] && $pin eq "D") } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend waiting [$output getNet]
        }
      } elseif { [string match SDF* $master_name] && $pin eq "SI" } {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set on_chain [dict create]
set lengths {}
set broken {}
set chain 0
while { [set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set net [$scan_in getNet]
  set length 0
  set ending "no net at scan_in\[$chain\]"
  while { $net ne "NULL" } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      set ending "[llength $next] scan inputs after $length flops"
      break
    }
    lassign [lindex $next 0] kind what
    if { $kind eq "port" } {
      set ending [expr {$what == $chain ? "" : "ends on scan_out\[$what\]"}]
      break
    }
    if { [dict exists $on_chain $what] } {
      set ending "loops at [$what getName]"
      break
    }
    dict set on_chain $what $chain
    incr length
    set net [[$what findITerm QN] getNet]
    set ending "no net behind [$what getName]"
  }
  lappend lengths $length
  if { $ending ne "" } {
    lappend broken "chain $chain $ending"
  }
  incr chain
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result scan_chains [expr {$chain == 8 && [llength $broken] == 0 && $spread <= 10.0
    && [dict size $on_chain] == $scan_flops}] \
  [format "%d chains of %s flops, longest %.1f%% over shortest, %d of %d scan flops on chains%s" \
    $chain $lengths $spread [dict size $on_chain] $scan_flops \
    [expr {[llength $broken] ? ", [join $broken {, }]" : ""}]]

# spare groups
# every group mixes gates and flops, and its flops hang on a clock leaf that
# no clock gate drives and sit on a chain

# whether a clock gate (a cell named ICG*) drives the clock net, through the
# tree's buffers and inverters up to the clock port
proc behind_clock_gate { net } {
  for {set step 0} {$step < 64} {incr step} {
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  puts "spare_groups: clock path of [$net getName] longer than 64 cells"
  return 1
}

set unmixed {}
set spare_flops 0
set off_chain 0
set on_root 0
set gated 0
dict for {group members} $spares {
  set flops 0
  foreach inst $members {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      incr flops
      if { ![dict exists $on_chain $inst] } {
        incr off_chain
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if { $clock_net eq "NULL" || [llength [$clock_net getBTerms]] > 0 } {
        incr on_root
      } elseif { [behind_clock_gate $clock_net] } {
        incr gated
      }
    }
  }
  incr spare_flops $flops
  if { $flops == 0 || $flops == [llength $members] } {
    lappend unmixed $group
  }
}
result spare_groups [expr {[dict size $spares] > 0 && [llength $unmixed] == 0 && $off_chain == 0 && $on_root == 0 \
    && $gated == 0}] \
  [format "%d groups, %d not mixed%s, %d spare flops, %d off the chains, %d not on a clock leaf, %d behind a clock gate" \
    [dict size $spares] [llength $unmixed] [expr {[llength $unmixed] ? " ([lrange $unmixed 0 4])" : ""}] \
    $spare_flops $off_chain $on_root $gated]

# utilization
set core_area [expr {double([$core dx]) * [$core dy]}]
result utilization [expr {$cell_area > 0 && $cell_area + $macro_area < $core_area}] \
  [format "%.1f%% of the core (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), reported only" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $dbu / $dbu}] \
    [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# m7 reservation
# every third M7 track, counted from the first, is the top's over the whole
# die. a shape on M7 of any signal or supply net, the M7 enclosure of a via or
# a pin breaks the reservation where it overlaps such a track.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set grid [$block findTrackGrid $m7]
set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
set reserved {}
for { set i 0 } { $i < [llength $tracks] } { incr i 3 } {
  lappend reserved [lindex $tracks $i]
}
if { [llength $reserved] < 2 } {
  result m7_signals 0 "no M7 track grid in the DEF"
  result m7_supply 0 "no M7 track grid in the DEF"
  puts "layout check: $passed passed, $failed failed"
  exit 1
}
set first [lindex $reserved 0]
set reserved_pitch [expr {[lindex $reserved 1] - $first}]
set last [lindex $reserved end]
for { set i 0 } { $i < [llength $reserved] } { incr i } {
  if { [lindex $reserved $i] != $first + $i * $reserved_pitch } {
    result m7_signals 0 "the M7 track grid is not evenly spaced"
    result m7_supply 0 "the M7 track grid is not evenly spaced"
    puts "layout check: $passed passed, $failed failed"
    exit 1
  }
}

proc on_reserved { x0 x1 } {
  global first reserved_pitch last half_width
  set next [expr {max(0, int(floor(($x0 - $half_width - $first) / double($reserved_pitch))) + 1)}]
  set x [expr {$first + $next * $reserved_pitch}]
  if { $x0 - $half_width < $first } {
    set x $first
  }
  return [expr {$x <= $last && $x < $x1 + $half_width}]
}

proc m7_boxes { shape special } {
  global m7
  if { ![$shape isVia] } {
    if { [$shape getTechLayer] eq $m7 } {
      return [list [list [$shape xMin] [$shape xMax]]]
    }
    return {}
  }
  set via [$shape getTechVia]
  if { $via eq "NULL" } {
    set via [expr {$special ? [$shape getBlockVia] : [$shape getVia]}]
  }
  set origin [lindex [$shape getViaXY] 0]
  set boxes {}
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $m7 } {
      lappend boxes [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}]]
    }
  }
  return $boxes
}

set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_shapes 0
set signal_hits {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL" } {
    continue
  }
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $path_shape] } {
      foreach box [m7_boxes [$path_shape cget -shape] 0] {
        incr signal_shapes
        if { [on_reserved {*}$box] } {
          lappend signal_hits [$net getName]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $m7 } {
        incr signal_shapes
        if { [on_reserved [$box xMin] [$box xMax]] } {
          lappend signal_hits [$bterm getName]
        }
      }
    }
  }
}
result m7_signals [expr {[llength $signal_hits] == 0}] \
  [format "%d of %d M7 signal shapes on the %d reserved tracks%s" [llength $signal_hits] $signal_shapes \
    [llength $reserved] [expr {[llength $signal_hits] ? " ([lrange [lsort -unique $signal_hits] 0 4])" : ""}]]

set supply_shapes 0
set supply_hits 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [m7_boxes $sbox 1] {
        incr supply_shapes
        incr supply_hits [on_reserved {*}$box]
      }
    }
  }
}
result m7_supply [expr {$supply_shapes > 0 && $supply_hits == 0}] \
  "$supply_hits of $supply_shapes M7 supply shapes on the reserved tracks"

puts "layout check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
