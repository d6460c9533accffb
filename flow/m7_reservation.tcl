set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]

# m7 reservation
# the top runs its buses on every third M7 track over the block, so those
# tracks are blocked from die edge to die edge. the blockages are drawn after
# the power grid, because its generator keeps wide-metal spacing from any
# blockage and would drop the M7 straps on the free tracks beside them.
set track_index 0
set reserved 0
foreach track_x [[$block findTrackGrid $m7] getGridX] {
  if { $track_index % 3 == 0 } {
    odb::dbObstruction_create $block $m7 [expr {$track_x - $half_width}] [$die yMin] \
      [expr {$track_x + $half_width}] [$die yMax]
    incr reserved
  }
  incr track_index
}
puts "m7 reservation: $reserved of $track_index tracks"
