set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  if { $names eq {} } {
    error "pins: no port matches $patterns"
  }
  return $names
}

# edges
# the load stream enters beside the bank row, which it writes, and the query
# stream below it, beside the dispatch. results leave on the east edge below
# particle bank 3, whose back lies on that edge.
set bank_bottom [$die yMax]
set stack_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "fakeram_256x128" } {
    set bank_bottom [expr {min($bank_bottom, [[$inst getBBox] yMin])}]
  } elseif { [$master getName] eq "fakeregfile_128x64" } {
    lappend stack_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set split [expr {($bank_bottom - [$die yMin]) / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]

set_io_pin_constraint -region left:$split-$top \
  -pin_names [ports_matching $block {load_*}]
set_io_pin_constraint -region left:0-$split \
  -pin_names [ports_matching $block {query_*}]
set_io_pin_constraint -region right:0-[expr {$split - 2.0}] \
  -pin_names [ports_matching $block {result_*}]

# south edge
# AHB, clocks, resets and scan take the gap between the two middle stack
# macros, beside the register port and the root of the clock tree.
set stack_boxes [lsort -integer -index 0 $stack_boxes]
set gap_start [expr {[lindex $stack_boxes 1 1] / double($dbu) + 1.0}]
set gap_end [expr {[lindex $stack_boxes 2 0] / double($dbu) - 1.0}]
set_io_pin_constraint -region bottom:$gap_start-$gap_end \
  -pin_names [ports_matching $block {ahb_* clk_* rst_* scan_*}]
