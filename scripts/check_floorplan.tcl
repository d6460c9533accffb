foreach name {CHECK_DEF CHECK_NETLIST CHECK_CONFIG} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL inputs: $name names no readable file"
    exit 1
  }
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

# flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config
foreach key {DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER
  MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if { ![dict exists $settings $key] } {
    puts "FAIL settings: $key is not set in $::env(CHECK_CONFIG)"
    exit 1
  }
}

# layouts
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# routing layers
set layer_numbers {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
result routing_layers [expr {$highest eq "M7" && $lowest in {M1 M2}}] \
  "signals route on $lowest to $highest, required M1 or M2 up to M7"
set pin_layers [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]
set pin_layers_ok 1
foreach layer $pin_layers {
  if { ![dict exists $layer_numbers $layer] || [dict get $layer_numbers $layer] > 7 } {
    set pin_layers_ok 0
  }
}
result pin_layer_settings $pin_layers_ok "pins are placed on $pin_layers"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [dict get $settings DIE_AREA] die_lx die_ly die_ux die_uy
lassign [dict get $settings CORE_AREA] core_lx core_ly core_ux core_uy
set die_matches [expr {abs([$die xMin] - $die_lx * $dbu) < 1 && abs([$die yMin] - $die_ly * $dbu) < 1
  && abs([$die xMax] - $die_ux * $dbu) < 1 && abs([$die yMax] - $die_uy * $dbu) < 1}]
result die_area $die_matches "die [um [$die dx]] x [um [$die dy]] um, settings $die_lx $die_ly $die_ux $die_uy"
set ratio [expr {double([$die dx]) / [$die dy]}]
result aspect_ratio [expr {abs($ratio / (4.0 / 3) - 1) < 0.005}] [format "die width over height %.4f, 4:3 is 1.3333" $ratio]
set core_matches [expr {abs([$core xMin] - $core_lx * $dbu) < 1 && abs([$core yMin] - $core_ly * $dbu) < 1
  && abs([$core xMax] - $core_ux * $dbu) < 1 && abs([$core yMax] - $core_uy * $dbu) < 1}]
result core_area $core_matches "rows span [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]], settings $core_lx $core_ly $core_ux $core_uy"
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros, 12 planned"

# starting utilization
# the synthesized netlist's cells and the macros over the core, as sized at
# the first floorplan.
set netlist [open $::env(CHECK_NETLIST)]
set cell_area 0.0
set cell_count 0
foreach line [split [read $netlist] \n] {
  if { [regexp {^\s*([A-Za-z]\w*)\s+\S} $line -> master_name] } {
    set master [$db findMaster $master_name]
    if { $master ne "NULL" && ![$master isBlock] } {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      incr cell_count
    }
  }
}
close $netlist
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result starting_utilization [expr {$cell_count > 0 && abs($start - 50.0) <= 2.5}] \
  [format "%.1f%% from %d synthesized cells (%.0f um2) and macros (%.0f um2), target 50%% within 2.5" \
    $start $cell_count $cell_area $macro_area]

# bank pairs
proc pin_side { inst } {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } {
      return west
    } elseif { [$pin xMax] == [$box xMax] } {
      return east
    }
    return other
  }
  return none
}

set banks [dict create]
set stacks [dict create]
foreach inst $macros {
  set name [$inst getName]
  if { [regexp {^u_(node|particle)_bank(\d+)[./]} $name -> kind index] } {
    dict set banks $kind$index $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\][./]} $name -> index] } {
    dict set stacks $index $inst
  }
  set status [$inst getPlacementStatus]
  result macro_fixed/$name [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result macro_inside/$name $inside "at [um [$box xMin]] [um [$box yMin]], orientation [$inst getOrient]"
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if { $a ne $b } {
      set p [$a getBBox]
      set q [$b getBBox]
      if { [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax] } {
        incr overlaps
      }
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

for { set k 0 } { $k < 4 } { incr k } {
  if { ![dict exists $banks node$k] || ![dict exists $banks particle$k] || ![dict exists $stacks $k] } {
    result pair$k 0 "node bank, particle bank or stack $k is missing"
    continue
  }
  set node [dict get $banks node$k]
  set particle [dict get $banks particle$k]
  set node_box [$node getBBox]
  set particle_box [$particle getBBox]
  result pair$k/node_pins [expr {[pin_side $node] eq "east"}] "node bank pins face [pin_side $node], east planned"
  result pair$k/particle_pins [expr {[pin_side $particle] eq "west"}] \
    "particle bank pins face [pin_side $particle], west planned"
  set flush [expr {[$node_box yMax] == [$core yMax] && [$particle_box yMax] == [$core yMax]}]
  result pair$k/north_edge $flush "tops at [um [$node_box yMax]] and [um [$particle_box yMax]], core edge [um [$core yMax]]"
  set channel [expr {([$particle_box xMin] - [$node_box xMax]) / double($dbu)}]
  result pair$k/channel [expr {$channel >= 15 && $channel <= 20}] [format "%.3f um between the banks, 15 to 20 planned" $channel]
  if { $k < 3 && [dict exists $banks node[expr {$k + 1}]] } {
    set next_box [[dict get $banks node[expr {$k + 1}]] getBBox]
    set gap [expr {([$next_box xMin] - [$particle_box xMax]) / double($dbu)}]
    result pair$k/back_to_back [expr {$gap >= 0 && $gap <= 1}] [format "%.3f um to the next pair" $gap]
  }
  set stack_box [[dict get $stacks $k] getBBox]
  set under [expr {[$stack_box xMin] >= [$node_box xMin] && [$stack_box xMax] <= [$particle_box xMax]
    && [$stack_box yMax] <= [$node_box yMin]}]
  result pair$k/stack $under "stack at [um [$stack_box xMin]] to [um [$stack_box xMax]], under the pair"
}

# keep-outs
# no cell lies in a macro's halo or outside the core.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders 0
set outside 0
set unplaced 0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    incr outside
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if { $x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1 } {
      incr intruders
      break
    }
  }
}
result cells_placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
result cells_in_core [expr {$outside == 0}] "$outside cells outside the core"
result macro_halos [expr {$intruders == 0}] \
  "$intruders cells within [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um of a macro"
puts [format "NOTE placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area $macro_area]

# pins by edge
set sides {query_* west load_* west result_* east ahb_* south clk_* south rst_* south scan_* south}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set expected none
  foreach {pattern side} $sides {
    if { [string match $pattern $name] } {
      set expected $side
      break
    }
  }
  set found unplaced
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { ![dict exists $layer_numbers $layer] || [dict get $layer_numbers $layer] > 7 } {
        set found "on $layer"
      } elseif { [$box xMin] == [$die xMin] } {
        set found west
      } elseif { [$box xMax] == [$die xMax] } {
        set found east
      } elseif { [$box yMin] == [$die yMin] } {
        set found south
      } elseif { [$box yMax] == [$die yMax] } {
        set found north
      } else {
        set found inside
      }
    }
  }
  incr checked
  if { $found ne $expected } {
    lappend misplaced "$name $found, $expected planned"
  }
}
result pin_sides [expr {$checked > 0 && [llength $misplaced] == 0}] \
  "$checked ports checked[expr {[llength $misplaced] ? ", [lrange $misplaced 0 4]" : ""}]"

# supply pins and connections
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m9_pins 0
  if { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [[$box getTechLayer] getName] eq "M9" } {
            incr m9_pins
          }
        }
      }
    }
  }
  result supply_pins/$net_name [expr {$m9_pins > 0}] "$m9_pins M9 pin shapes"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr unconnected
      }
    }
  }
}
result supply_connections [expr {$unconnected == 0}] "$unconnected supply pins off their net"

# m7 reservation
# every third M7 track carries a blockage over the whole die height, and no
# supply shape reaches one of those tracks.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set best_phase -1
set best_count -1
foreach phase {0 1 2} {
  set count 0
  for { set i $phase } { $i < [llength $tracks] } { incr i 3 } {
    set x [lindex $tracks $i]
    if { [dict exists $blocked $x] } {
      lassign [dict get $blocked $x] bx0 bx1
      if { $bx0 <= $x - $half_width && $bx1 >= $x + $half_width } {
        incr count
      }
    }
  }
  if { $count > $best_count } {
    set best_phase $phase
    set best_count $count
  }
}
set wanted [expr {([llength $tracks] - $best_phase + 2) / 3}]
result m7_reserved_tracks [expr {[llength $tracks] > 0 && $best_count == $wanted}] \
  "$best_count of $wanted tracks in three blocked over the die"
set reserved [dict create]
for { set i $best_phase } { $i < [llength $tracks] } { incr i 3 } {
  dict set reserved [lindex $tracks $i] 1
}
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set first_track [lindex $tracks 0]
proc touches_reserved { x0 x1 } {
  global reserved half_width track_pitch first_track
  set low [expr {int(floor(($x0 - $half_width - $first_track) / double($track_pitch)))}]
  set high [expr {int(ceil(($x1 + $half_width - $first_track) / double($track_pitch)))}]
  for { set i [expr {max($low, 0)}] } { $i <= $high } { incr i } {
    set x [expr {$first_track + $i * $track_pitch}]
    if { [dict exists $reserved $x] && $x0 < $x + $half_width && $x1 > $x - $half_width } {
      return 1
    }
  }
  return 0
}
set supply_hits 0
set supply_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via eq "NULL" } {
          set via [$sbox getTechVia]
        }
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$sbox getTechLayer] eq $m7}]
      }
      if { $on_m7 } {
        incr supply_shapes
        incr supply_hits [touches_reserved [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
result m7_supply [expr {$supply_shapes > 0 && $supply_hits == 0}] \
  "$supply_hits of $supply_shapes M7 supply shapes on reserved tracks"
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr routed
  }
}
result m7_signals [expr {$routed == 0}] \
  "$routed signal nets have wires, which this check does not hold to the reservation"

# scan flops
# scan enables reach the port scan_en through buffers and an even number of
# inverters. scan inputs are stitched into chains, which pass lockup latches
# where they change clock.
proc source_of { iterm } {
  set inverted 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return [list none {} $inverted]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB\dx)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^DLL} $master_name] } {
      set net [[$inst findITerm D] getNet]
    } elseif { [regexp {^INV} $master_name] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif { [regexp {^TIELO} $master_name] } {
      return [list low {} $inverted]
    } elseif { [regexp {^SDF} $master_name] } {
      return [list flop [$inst getName] $inverted]
    } else {
      return [list cell $master_name $inverted]
    }
  }
  return [list none {} $inverted]
}

set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] } {
    incr plain_flops
  } elseif { [string match SDF* $master_name] } {
    lappend scan_flops $inst
  }
}
result scan_flops [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops plain flops"

set bad_enables 0
set tied 0
set next_flop [dict create]
set chain_starts {}
set other_inputs 0
foreach inst $scan_flops {
  lassign [source_of [$inst findITerm SE]] kind name inverted
  if { $kind ne "port" || $name ne "scan_en" || $inverted } {
    incr bad_enables
  }
  lassign [source_of [$inst findITerm SI]] kind name inverted
  if { $kind eq "low" && !$inverted } {
    incr tied
  } elseif { $kind eq "flop" } {
    dict set next_flop $name [$inst getName]
  } elseif { $kind eq "port" && [string match scan_in* $name] } {
    lappend chain_starts [$inst getName]
  } else {
    incr other_inputs
  }
}
result scan_enable [expr {$bad_enables == 0}] "$bad_enables scan enables not driven by scan_en"

# chains
set lengths {}
foreach start $chain_starts {
  set length 1
  set flop $start
  while { [dict exists $next_flop $flop] && $length <= [llength $scan_flops] } {
    set flop [dict get $next_flop $flop]
    incr length
  }
  lappend lengths $length
}
set lengths [lsort -integer $lengths]
set total [expr [join [concat 0 $lengths] +]]
set balanced [expr {[llength $lengths] == 8 && [lindex $lengths end] <= 1.1 * [lindex $lengths 0]}]
result scan_chains [expr {$balanced && $total == [llength $scan_flops] && $other_inputs == 0 && $tied == 0}] \
  "[llength $lengths] chains of $lengths flops, $total of [llength $scan_flops] flops, $tied tied, $other_inputs other"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
