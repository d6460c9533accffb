set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set chain_count 8
set tile_size [expr {30 * $dbu}]
set column_width [expr {5 * $dbu}]
set latch_master NULL
foreach inst [$block getInsts] {
  if { [regexp {^TIELO\w*_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix] } {
    set latch_master [$db findMaster DLLx1_$suffix]
    break
  }
}
if { $latch_master eq "NULL" } {
  error "scan chains: no lockup latch of the threshold voltage of the tie cells"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $flops $port] } {
    error "scan chains: [$inst getName] is clocked from '$port', not clk_core or clk_fabric"
  }
  dict lappend flops $port $inst
}
set core_flops [dict get $flops clk_core]
set fabric_flops [dict get $flops clk_fabric]
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
if { [llength $core_flops] < 2 * $chain_count } {
  error "scan chains: [llength $core_flops] clk_core flops cannot start and end $chain_count chains"
}

# order by location and clock branch
# neighbours on a chain that hang on different clock gates see the skew
# between the gated branches, and nearly every such link needed hold
# buffers. so the die is cut into tiles, taken column by column, up one
# column and down the next; within a tile the flops of one clock gate (or of
# none) follow each other, and within such a group they are taken in narrow
# columns in the same way.
proc clock_gate { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc serpentine { insts origin column_width upward } {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {($x - $origin) / $column_width}]
    lappend keyed [list $column [expr {($column % 2 == 0) == $upward ? $y : -$y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc location_order { insts core tile_size column_width } {
  set tiles [dict create]
  foreach inst $insts {
    lassign [center $inst] x y
    set tile_x [expr {($x - [$core xMin]) / $tile_size}]
    set tile_y [expr {($y - [$core yMin]) / $tile_size}]
    set upward [expr {$tile_x % 2 == 0}]
    set key [list $tile_x [expr {$upward ? $tile_y : -$tile_y}]]
    dict lappend tiles $key [list [clock_gate [$inst findITerm CLK]] $inst]
  }
  set ordered {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $tiles]]] {
    set upward [expr {[lindex $key 0] % 2 == 0}]
    set groups [dict create]
    foreach entry [dict get $tiles $key] {
      dict lappend groups [lindex $entry 0] [lindex $entry 1]
    }
    set by_middle {}
    dict for {gate members} $groups {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [lindex [center $inst] 1]}]
      }
      set middle [expr {$sum / [llength $members]}]
      lappend by_middle [list [expr {$upward ? $middle : -$middle}] $members]
    }
    set tile_origin [expr {[$core xMin] + [lindex $key 0] * $tile_size}]
    foreach entry [lsort -real -index 0 $by_middle] {
      lappend ordered {*}[serpentine [lindex $entry 1] $tile_origin $column_width $upward]
    }
  }
  return $ordered
}

set core_order [location_order $core_flops $core $tile_size $column_width]
set fabric_order [location_order $fabric_flops $core $tile_size $column_width]

# clk_fabric block
# the clk_fabric flops form one run inside a single chain, entered and left
# through a lockup latch, next to the clk_core flop nearest their middle. the
# run may not touch a chain's end, because every chain starts and ends on
# clk_core for the scan port timing.
set fabric_count [llength $fabric_order]
set cuts {}
for { set k 0 } { $k <= $chain_count } { incr k } {
  lappend cuts [expr {int(round(double($k) * $total / $chain_count))}]
}
set insert_after -1
if { $fabric_count > 0 } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $fabric_order {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / $fabric_count}]
  set middle_y [expr {$sum_y / $fabric_count}]
  set wanted 0
  set best {}
  set index 0
  foreach inst $core_order {
    lassign [center $inst] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if { $best eq {} || $distance < $best } {
      set best $distance
      set wanted $index
    }
    incr index
  }
  set best {}
  for { set k 0 } { $k < $chain_count } { incr k } {
    set low [lindex $cuts $k]
    set high [expr {[lindex $cuts [expr {$k + 1}]] - $fabric_count - 2}]
    if { $high < $low } {
      continue
    }
    set candidate [expr {max($low, min($high, $wanted))}]
    if { $best eq {} || abs($candidate - $wanted) < abs($best - $wanted) } {
      set best $candidate
    }
  }
  if { $best eq {} } {
    error "scan chains: $fabric_count clk_fabric flops do not fit inside one chain"
  }
  set insert_after $best
  lassign [center [lindex $core_order $insert_after]] x y
  lassign [center [lindex $fabric_order 0]] fx0 fy0
  lassign [center [lindex $fabric_order end]] fx1 fy1
  if { hypot($fx1 - $x, $fy1 - $y) < hypot($fx0 - $x, $fy0 - $y) } {
    set fabric_order [lreverse $fabric_order]
  }
}
set sequence [concat [lrange $core_order 0 $insert_after] $fabric_order \
  [lrange $core_order [expr {$insert_after + 1}] end]]

# chains
# each chain starts at the end nearer the scan ports. a chain must not end on
# the first stage of a synchronizer, whose output may feed only its second
# stage, so such a flop trades places with the one before it.
set scan_x 0.0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] } {
    set scan_x [expr {$scan_x + ([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0 / $chain_count}]
  }
}
set scan_y [$core yMin]

proc is_first_stage { inst } {
  return [string match *sync.stage1* [$inst getName]]
}

set chains {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [lrange $sequence [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
  lassign [center [lindex $chain 0]] x0 y0
  lassign [center [lindex $chain end]] x1 y1
  if { hypot($x1 - $scan_x, $y1 - $scan_y) < hypot($x0 - $scan_x, $y0 - $scan_y) } {
    set chain [lreverse $chain]
  }
  if { [is_first_stage [lindex $chain end]] } {
    set last [lindex $chain end]
    set chain [lreplace $chain end end]
    set chain [linsert $chain end-1 $last]
  }
  lappend chains $chain
}

# ports
# chains are matched to the scan ports in the order of their start along x.
set ports {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  if { $bterm eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL" } {
    error "scan chains: port scan_in\[$k\] or scan_out\[$k\] is missing"
  }
  lappend ports [list [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}] $k]
}
set by_start {}
set index 0
foreach chain $chains {
  lappend by_start [list [lindex [center [lindex $chain 0]] 0] $index]
  incr index
}
set assigned [dict create]
foreach port [lsort -integer -index 0 $ports] chain [lsort -integer -index 0 $by_start] {
  dict set assigned [lindex $port 1] [lindex $chains [lindex $chain 1]]
}

# stitching
# every flop has only QN, so the shifted data inverts at each flop. a lockup
# latch, open while its clock is low and clocked by the flop ahead of it,
# holds the data for half a cycle where the chain changes clock.
set clock_of [dict create]
foreach inst $core_flops {
  dict set clock_of $inst clk_core
}
foreach inst $fabric_flops {
  dict set clock_of $inst clk_fabric
}
set scan_ties [dict create]
set lockups 0
set wire_length 0
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "chain\tposition\tkind\tinstance\tclock"
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]

proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [dict get $assigned $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous_net [$scan_in getNet]
  if { $previous_net eq "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous_net
  }
  set previous {}
  set position 0
  set chain_lockups 0
  foreach inst $chain {
    set clock [dict get $clock_of $inst]
    if { $previous ne {} } {
      lassign [center $previous] px py
      lassign [center $inst] x y
      incr wire_length [expr {abs($x - $px) + abs($y - $py)}]
    }
    if { $previous ne {} && [dict get $clock_of $previous] ne $clock } {
      set launch [dict get $clock_of $previous]
      set name [format scan_lockup_%d_%d $k $chain_lockups]
      set latch [odb::dbInst_create $block $latch_master $name]
      lassign [center $previous] px py
      lassign [center $inst] x y
      $latch setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$block findBTerm $launch] getNet]
      set previous_net [output_net $block [$latch findITerm Q] ${name}_q]
      puts $listing "$k\t$position\tlockup\t$name\t$launch"
      incr position
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if { $old_net ne "NULL" } {
      foreach iterm [$old_net getITerms] {
        if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
          dict set scan_ties $old_net [$iterm getInst]
        }
      }
      $scan_input disconnect
    }
    $scan_input connect $previous_net
    set previous_net [output_net $block [$inst findITerm QN] [$inst getName]_scan]
    puts $listing "$k\t$position\tflop\t[$inst getName]\t$clock"
    incr position
    set previous $inst
  }
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if { [$scan_out getNet] ne "NULL" } {
    $scan_out disconnect
  }
  $scan_out connect $previous_net
  incr lockups $chain_lockups
  puts $report [format "chain %d: %d flops, %d lockup latches, first %s, last %s" $k [llength $chain] \
    $chain_lockups [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $listing

# tie cells left without a load
set removed 0
dict for {net tie} $scan_ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $tie } {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

set lengths [lmap chain [dict values $assigned] {llength $chain}]
puts $report [format "%d chains of %d to %d flops, %d flops in all (%d clk_fabric), %d lockup latches" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $total $fabric_count $lockups]
puts $report [format "link length %.0f um between neighbours, %d tie cells removed from the scan inputs" \
  [expr {$wire_length / double($dbu)}] $removed]
close $report
puts "scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, $removed tie cells removed"
