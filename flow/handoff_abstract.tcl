read_db $::env(HANDOFF_DB)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# the reservation blockages would be written as obstructions on the very
# tracks that the top routes on, so they are dropped from this session's copy
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getTechLayer] eq $m7 } {
    odb::dbObstruction_destroy $obstruction
  }
}

# implants and the other metals over the whole die
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "IMPLANT" || [$layer getName] in {M1 M2 M3 M4 M5 M6 M8 M9} } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# m7 corridors
# each reserved track stays open over its own width and the M7 spacing on
# both sides (0.032 + 2 x 0.032 = 0.096 um), so that a top wire on it keeps
# its spacing from the obstructions. the strips between cover the two free
# tracks exactly. the reserved tracks just outside the die continue the
# top's pattern, and the next one east leaves the east edge open by 0.032 um.
set tracks [[$block findTrackGrid $m7] getGridX]
set period [expr {[lindex $tracks 3] - [lindex $tracks 0]}]
set reserved [list [expr {[lindex $tracks 0] - $period}]]
for { set index 0 } { $index < [llength $tracks] } { incr index 3 } {
  lappend reserved [lindex $tracks $index]
}
lappend reserved [expr {[lindex $reserved end] + $period}]
set open [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] {
  set x0 [expr {max($left + $open, [$die xMin])}]
  set x1 [expr {min($right - $open, [$die xMax])}]
  if { $x0 < $x1 } {
    odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  }
}

# the writer's option for occupied layers covers the whole die, and its
# default bloat widens every shape, so either would close the corridors.
# without bloat it writes the union of the block's shapes and the
# obstructions above, and M7 metal in a corridor would show there.
write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)
