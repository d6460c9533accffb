set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# macros by master and hierarchy
proc macros_by_index { block master_name pattern } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { [regexp $pattern [$inst getName] -> index] } {
      dict set found $index $inst
    }
  }
  if { [lsort -integer [dict keys $found]] ne {0 1 2 3} } {
    error "floorplan: $master_name instances matching $pattern are [dict keys $found], not 0 to 3"
  }
  return $found
}

set node_banks [macros_by_index $block fakeram_256x128 {^u_node_bank(\d+)[./]}]
set particle_banks [macros_by_index $block fakeram_256x128 {^u_particle_bank(\d+)[./]}]
set stacks [macros_by_index $block fakeregfile_128x64 {^g_lane\\?\[(\d+)\\?\][./]}]

set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
if { $macro_count != 12 } {
  error "floorplan: the netlist has $macro_count macros, not 12"
}

# bank row
# pair k is node bank k, mirrored so that its pins face east, a channel for the
# bank-side registers and arbiters, and particle bank k with its pins west.
# pairs stand back to back and the row ends at the east core edge, so the
# spare width lies at the west, beside the tree loader and its pins. that strip
# must be wide enough for rows with taps.
set bank_master [[dict get $node_banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set channel [expr {round(20.0 * $dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]
set row_x [expr {$core_ux - 4 * $pair_width}]
set bank_y [expr {$core_uy - $bank_height}]
if { $row_x - $core_lx < 18 * $dbu } {
  error "floorplan: the bank row leaves [expr {($row_x - $core_lx) / double($dbu)}] um at the west, under 18"
}

for { set k 0 } { $k < 4 } { incr k } {
  set x [expr {$row_x + $k * $pair_width}]
  place_macro -macro_name [[dict get $node_banks $k] getName] -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$bank_y / double($dbu)}]] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [[dict get $particle_banks $k] getName] -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$bank_y / double($dbu)}]] -orientation R0
}

# stack macros
# each lane's stack stands upright on the south core edge below the middle of
# its pair's channel, where the lane's logic gathers. its pins are squares of
# 24 nm on the west edge, 24 nm short of the ends of its M4 supply pins. where
# an M5 track crosses a pin, the router drops a via onto the pin and widens
# the M4 under it into the supply pins, so each stack is moved by a few nm
# until no M5 track crosses its pins and they are reached on M4 from the west.
set stack_master [[dict get $stacks 0] getMaster]
set stack_width [$stack_master getWidth]
foreach mterm [$stack_master getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } {
    set pin_box [$mterm getBBox]
    break
  }
}
set m5_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_origin [lindex $m5_grid 0]
set m5_pitch [expr {[lindex $m5_grid 1] - $m5_origin}]
set via_reach 6
set pin_low [expr {[$pin_box xMin] - $via_reach}]
set pin_high [expr {[$pin_box xMax] + $via_reach}]
proc track_crosses { low high origin pitch } {
  set first [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]
  return [expr {$first <= $high}]
}

for { set k 0 } { $k < 4 } { incr k } {
  set channel_middle [expr {$row_x + $k * $pair_width + $bank_width + $channel / 2}]
  set wanted [expr {$channel_middle - $stack_width / 2}]
  set x {}
  for { set shift 0 } { $shift < $m5_pitch && $x eq {} } { incr shift } {
    foreach candidate [list [expr {$wanted - $shift}] [expr {$wanted + $shift}]] {
      if { $x eq {} && ![track_crosses [expr {$candidate + $pin_low}] [expr {$candidate + $pin_high}] \
                          $m5_origin $m5_pitch] } {
        set x $candidate
      }
    }
  }
  if { $x eq {} } {
    error "floorplan: every place near [expr {$wanted / double($dbu)}] um puts an M5 track over stack $k's pins"
  }
  place_macro -macro_name [[dict get $stacks $k] getName] -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$core_ly / double($dbu)}]] -orientation R0
}

# halos
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
    $inst setHalo $halo_x $halo_y $halo_x $halo_y
  }
}
