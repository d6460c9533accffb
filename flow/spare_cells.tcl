set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# spare group plan
# groups stand on a grid of at most 30 um pitch over the open rows, plus
# three on the center line of each bank channel. every logic instance must lie
# within 25 um of a group center; the grid is filled in where it is not, with
# 3 um kept in hand for legalization and later repair. spares make up 2.5% of
# the instances at global placement, so that the share stays above 2% once
# the clock tree and hold repair have added their buffers.
set pitch [expr {30.0 * $dbu}]
set reach [expr {22.0 * $dbu}]
set share 0.025
set fabric_groups 2

# cells of the threshold voltage of the netlist's own tie cells
set tie_low_cell {}
foreach inst [$block getInsts] {
  if { [string match TIELO* [[$inst getMaster] getName]] } {
    set tie_low_cell [[$inst getMaster] getName]
    break
  }
}
if { ![regexp {^TIELO\w*_(ASAP7_75t_\w+)$} $tie_low_cell -> suffix] } {
  error "spare cells: the netlist has no tie-low cell to take the threshold voltage from"
}
set tie_high_cell [regsub {^TIELO} $tie_low_cell TIEHI]
set tie_low_pin [[[$db findMaster $tie_low_cell] findMTerm L] getName]
set gate_kinds {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xor2 XOR2x1 buf BUFx2}
set flop_master [$db findMaster SDFHx1_$suffix]

# macros and their keep-outs
set keepouts {}
set bank_row_bottom $core_uy
set bank_row_left $core_ux
set banks {}
set halo_x 0
set halo_y 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo ne "NULL" } {
    set halo_x [expr {max($halo_x, [$halo xMin], [$halo xMax])}]
    set halo_y [expr {max($halo_y, [$halo yMin], [$halo yMax])}]
  }
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if { [$box yMax] == $core_uy } {
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set bank_row_bottom [expr {min($bank_row_bottom, [$box yMin])}]
    set bank_row_left [expr {min($bank_row_left, [$box xMin])}]
  }
}
if { [llength $banks] == 0 } {
  error "spare cells: no macro stands on the north core edge"
}

# grid points
# the open rows are the band below the bank row and the strip west of it.
proc grid_points { lx ly ux uy pitch } {
  set columns [expr {max(1, int(ceil(($ux - $lx) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($uy - $ly) / $pitch)))}]
  set points {}
  for { set i 0 } { $i < $columns } { incr i } {
    for { set j 0 } { $j < $rows } { incr j } {
      lappend points [list [expr {round($lx + ($i + 0.5) * ($ux - $lx) / $columns)}] \
        [expr {round($ly + ($j + 0.5) * ($uy - $ly) / $rows)}]]
    }
  }
  return $points
}

set band_top [expr {$bank_row_bottom - $halo_y}]
set strip_right [expr {$bank_row_left - $halo_x}]
set points [grid_points $core_lx $core_ly $core_ux $band_top $pitch]
if { $strip_right - $core_lx > 5 * $dbu } {
  lappend points {*}[grid_points $core_lx $band_top $strip_right $core_uy $pitch]
}

# a point under a macro's keep-out moves the shortest way to a spot in the
# core that is clear of every keep-out, with room for the group
set margin [expr {round(4.0 * $dbu)}]
proc in_keepout { x y keepouts margin } {
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if { $x > $kx0 - $margin && $x < $kx1 + $margin && $y > $ky0 - $margin && $y < $ky1 + $margin } {
      return 1
    }
  }
  return 0
}

proc clear_of_keepouts { point keepouts margin core } {
  lassign $point x y
  if { ![in_keepout $x $y $keepouts $margin] } {
    return $point
  }
  set best {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    foreach {nx ny} [list [expr {$kx0 - $margin}] $y [expr {$kx1 + $margin}] $y \
                         $x [expr {$ky0 - $margin}] $x [expr {$ky1 + $margin}]] {
      if { $nx <= [$core xMin] + $margin || $nx >= [$core xMax] - $margin
           || $ny <= [$core yMin] + $margin || $ny >= [$core yMax] - $margin
           || [in_keepout $nx $ny $keepouts [expr {$margin - 1}]] } {
        continue
      }
      set move [expr {abs($nx - $x) + abs($ny - $y)}]
      if { $best eq {} || $move < [lindex $best 0] } {
        set best [list $move $nx $ny]
      }
    }
  }
  if { $best eq {} } {
    error "spare cells: no open spot near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return [lrange $best 1 2]
}

set centers {}
foreach point $points {
  lappend centers [clear_of_keepouts $point $keepouts $margin $core]
}

# bank channels
# each gap between two facing banks gets groups on its center line, which the
# grid leaves out.
set channels 0
foreach left $banks {
  lassign $left lx0 ly0 lx1 ly1
  set best {}
  foreach right $banks {
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if { $gap >= 0 && ($best eq {} || $gap < [lindex $best 0]) } {
      set best [list $gap $rx0 [expr {max($ly0, $ry0)}] [expr {min($ly1, $ry1)}]]
    }
  }
  if { $best eq {} } {
    continue
  }
  lassign $best gap rx0 cy0 cy1
  if { $gap < 2 * ($halo_x + $margin) || $gap > 2 * $pitch } {
    continue
  }
  incr channels
  set x [expr {($lx1 + $rx0) / 2}]
  set count [expr {$cy1 - $cy0 >= 2 * $pitch ? 3 : 2}]
  for { set i 0 } { $i < $count } { incr i } {
    lappend centers [list $x [expr {round($cy0 + ($i + 0.5) * ($cy1 - $cy0) / $count)}]]
  }
}

# coverage
# an instance farther than the reach from every center gets a group of its
# own, placed at it. instances that global placement left over a macro's
# keep-out are skipped, since legalization moves them to the open rows that
# the grid covers.
proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

proc uncovered { block centers reach keepouts } {
  set far {}
  foreach inst [$block getInsts] {
    if { ![is_logic $inst] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if { [in_keepout $x $y $keepouts 0] } {
      continue
    }
    set near 0
    foreach center $centers {
      lassign $center cx cy
      if { abs($cx - $x) <= $reach && abs($cy - $y) <= $reach
           && hypot($cx - $x, $cy - $y) <= $reach } {
        set near 1
        break
      }
    }
    if { !$near } {
      lappend far [list $x $y]
    }
  }
  return $far
}

set added 0
set far [uncovered $block $centers $reach $keepouts]
while { [llength $far] > 0 } {
  set center [clear_of_keepouts [lindex $far 0] $keepouts $margin $core]
  lappend centers $center
  incr added
  set still {}
  foreach point [lrange $far 1 end] {
    lassign $point x y
    if { hypot([lindex $center 0] - $x, [lindex $center 1] - $y) > $reach } {
      lappend still $point
    }
  }
  set far $still
}

# group size
# the tie cells on the scan inputs go once the chains are stitched, so they
# are not counted.
set instances 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match TIELO* $master_name] } {
    set net [[$inst findITerm $tie_low_pin] getNet]
    set scan_only 1
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "SI" } {
          set scan_only 0
        }
      }
    }
    if { $scan_only } {
      continue
    }
  }
  incr instances
}
set gates_per_group [expr {max([llength $gate_kinds] / 2,
  int(ceil(double($share) * $instances / [llength $centers])) - 4)}]

# clock and scan enable
# spare flops clock from the root net of their clock, so the tree builder
# puts them on a leaf. the groups nearest the register port, taken as the
# middle of the clk_fabric flops, get clk_fabric flops.
set fabric_x 0.0
set fabric_y 0.0
set fabric_count 0
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    if { [clock_port [$inst findITerm CLK]] eq "clk_fabric" } {
      set box [$inst getBBox]
      set fabric_x [expr {$fabric_x + ([$box xMin] + [$box xMax]) / 2}]
      set fabric_y [expr {$fabric_y + ([$box yMin] + [$box yMax]) / 2}]
      incr fabric_count
    }
  }
}
if { $fabric_count == 0 } {
  error "spare cells: no flop is clocked by clk_fabric"
}
set fabric_x [expr {$fabric_x / $fabric_count}]
set fabric_y [expr {$fabric_y / $fabric_count}]
set by_distance {}
set index 0
foreach center $centers {
  lappend by_distance [list [expr {hypot([lindex $center 0] - $fabric_x, [lindex $center 1] - $fabric_y)}] $index]
  incr index
}
set fabric_indices {}
foreach entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$fabric_groups - 1}]] {
  lappend fabric_indices [lindex $entry 1]
}
set clock_nets [dict create]
foreach port {clk_core clk_fabric} {
  dict set clock_nets $port [[$block findBTerm $port] getNet]
}

proc nearest_scan_enable { scan_flops x y } {
  set best NULL
  set best_distance 0
  foreach flop $scan_flops {
    set box [$flop getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best [[$flop findITerm SE] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# rows by height, for the orientation of each cell
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orients]]

# groups
# cells sit in four rows around the center and are legalized with the rest.
# gate inputs go to the group's tie-low cell, outputs stay free, and the gates
# and ties are kept from repair. the flops stay free, since a kept flop stops
# the clock tree builder, and their scan inputs are left for the stitching.
set group_index 0
set spare_count 0
foreach center $centers {
  lassign $center x y
  set prefix [format spare_%02d $group_index]
  set masters [list tie_low $tie_low_cell tie_high $tie_high_cell]
  for { set i 0 } { $i < $gates_per_group } { incr i } {
    set kind [expr {$i % ([llength $gate_kinds] / 2)}]
    set copy [expr {$i / ([llength $gate_kinds] / 2)}]
    lappend masters [lindex $gate_kinds [expr {2 * $kind}]]_$copy [lindex $gate_kinds [expr {2 * $kind + 1}]]_$suffix
  }
  lappend masters flop_0 [$flop_master getName] flop_1 [$flop_master getName]

  set width 0
  foreach {name cell} $masters {
    incr width [[$db findMaster $cell] getWidth]
  }
  set row_width [expr {$width / 4 + 4 * $site_width}]
  set left [expr {$x - $row_width / 2}]
  set row_index 0
  while { $row_index < [llength $row_ys] - 5 && [lindex $row_ys [expr {$row_index + 2}]] < $y } {
    incr row_index
  }
  set row_y [lindex $row_ys $row_index]
  set cursor $left
  set cells {}
  foreach {name cell} $masters {
    set master [$db findMaster $cell]
    if { $master eq "NULL" } {
      error "spare cells: no master $cell"
    }
    if { $cursor + [$master getWidth] > $left + $row_width } {
      set cursor $left
      incr row_index
      set row_y [lindex $row_ys $row_index]
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set column [expr {($cursor - $core_lx) / $site_width}]
    $inst setOrient [dict get $row_orients $row_y]
    $inst setLocation [expr {$core_lx + $column * $site_width}] $row_y
    $inst setPlacementStatus PLACED
    dict set cells $name $inst
    incr cursor [$master getWidth]
    incr spare_count
  }

  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [[dict get $cells tie_low] findITerm $tie_low_pin] connect $tie_net
  dict for {name inst} $cells {
    if { $name in {tie_low tie_high flop_0 flop_1} } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }
  [dict get $cells tie_low] setDoNotTouch 1
  [dict get $cells tie_high] setDoNotTouch 1

  set clock [expr {$group_index in $fabric_indices ? "clk_fabric" : "clk_core"}]
  set scan_enable [nearest_scan_enable $scan_flops $x $y]
  foreach name {flop_0 flop_1} {
    set flop [dict get $cells $name]
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
  }
  $tie_net setDoNotTouch 1
  incr group_index
}
global_connect

# report
# the distance of each logic instance to the nearest group center
set worst 0.0
set worst_name {}
set group_centers {}
foreach center $centers {
  lappend group_centers $center
}
foreach inst [$block getInsts] {
  if { ![is_logic $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach center $group_centers {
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
set report [open $::env(REPORTS_DIR)/3_spare_cells.rpt w]
puts $report [format "spare groups %d (%d on the grid, %d in %d bank channels, %d to fill gaps)" \
  [llength $centers] [llength $points] [expr {[llength $centers] - [llength $points] - $added}] $channels $added]
puts $report [format "spare cells %d in groups of %d, %.2f%% of %d instances" \
  $spare_count [expr {$spare_count / [llength $centers]}] [expr {100.0 * $spare_count / $instances}] $instances]
puts $report [format "clk_fabric flops in groups %s" [lmap i $fabric_indices {format spare_%02d $i}]]
puts $report [format "worst distance to a group center %.1f um (%s)" [expr {$worst / $dbu}] $worst_name]
close $report
puts "spare cells: [llength $centers] groups, $spare_count cells, worst distance [format %.1f [expr {$worst / $dbu}]] um"
