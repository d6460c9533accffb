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
# its pair's channel, where the lane's logic gathers.
set stack_width [[[dict get $stacks 0] getMaster] getWidth]
for { set k 0 } { $k < 4 } { incr k } {
  set channel_middle [expr {$row_x + $k * $pair_width + $bank_width + $channel / 2}]
  set x [expr {$channel_middle - $stack_width / 2}]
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
