foreach name {FAULT_KIND FAULT_INPUT FAULT_OUTPUT} {
  if { ![info exists ::env($name)] } {
    puts "plant: $name is not set"
    exit 1
  }
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(FAULT_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc logic_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
      lappend cells $inst
    }
  }
  return $cells
}

switch $::env(FAULT_KIND) {
  slvt {
    # swap LVT and RVT cells to their SLVT twins until 30% of the cells are SLVT
    set cells [logic_cells $block]
    set slvt 0
    foreach inst $cells {
      if { [string match *_SL [[$inst getMaster] getName]] } {
        incr slvt
      }
    }
    set needed [expr {int(ceil(0.30 * [llength $cells])) - $slvt}]
    set swapped 0
    foreach inst $cells {
      if { $swapped >= $needed } {
        break
      }
      set name [[$inst getMaster] getName]
      if { [regexp {^(.*_ASAP7_75t_)[RL]$} $name -> stem] } {
        set twin [$db findMaster ${stem}SL]
        if { $twin ne "NULL" && [$inst swapMaster $twin] } {
          incr swapped
        }
      }
    }
    puts "plant: $swapped cells swapped to SLVT"
  }
  spare_group {
    # remove the spare group that leaves some instance farthest from the rest,
    # judged by the group middles
    set groups [dict create]
    foreach inst [$block getInsts] {
      if { [regexp {^(spare_\d+)_} [$inst getName] -> group] } {
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if { [dict size $groups] < 2 } {
      puts "plant: fewer than two spare groups"
      exit 1
    }
    set middles [dict create]
    dict for {group points} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set middles $group [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set damage [dict create]
    foreach inst [logic_cells $block] {
      if { [string match spare_* [$inst getName]] } {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set first {}
      set second {}
      dict for {group middle} $middles {
        set distance [expr {hypot([lindex $middle 0] - $x, [lindex $middle 1] - $y)}]
        if { $first eq {} || $distance < [lindex $first 0] } {
          set second [lindex $first 0]
          set first [list $distance $group]
        } elseif { $second eq {} || $distance < $second } {
          set second $distance
        }
      }
      set group [lindex $first 1]
      if { ![dict exists $damage $group] || $second > [dict get $damage $group] } {
        dict set damage $group $second
      }
    }
    set worst [lindex [lsort -real -decreasing -stride 2 -index 1 $damage] 0]
    foreach inst [$block getInsts] {
      if { [string match ${worst}_* [$inst getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    puts [format "plant: spare group %s removed, %.1f um from an instance to the next group middle" \
      $worst [expr {[dict get $damage $worst] / $dbu}]]
  }
  chain_cut {
    # take the scan input of one flop inside a chain off its net
    set cut NULL
    foreach inst [$block getInsts] {
      if { [string match SDF* [[$inst getMaster] getName]] } {
        set net [[$inst findITerm SI] getNet]
        if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
          set cut $inst
          break
        }
      }
    }
    if { $cut eq "NULL" } {
      puts "plant: no scan flop inside a chain"
      exit 1
    }
    [$cut findITerm SI] disconnect
    puts "plant: scan input of [$cut getName] cut"
  }
  m7_wire {
    # a 20 um wire on the reserved M7 track nearest the middle of the die
    set m7 [[$db getTech] findLayer M7]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set middle [expr {[llength $tracks] / 6 * 3}]
    set x [lindex $tracks $middle]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set net [odb::dbNet_create $block planted_m7_wire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 20 * $dbu}]
    $encoder end
    puts "plant: M7 wire at x [expr {$x / double($dbu)}] um, track $middle"
  }
  spare_gated {
    # hang the first spare flop's clock pin on the output of a clock gate
    set gate_net NULL
    foreach inst [$block getInsts] {
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set gate_net [[$inst findITerm GCLK] getNet]
        if { $gate_net ne "NULL" } {
          break
        }
      }
    }
    set flop NULL
    foreach name [lsort -dictionary [lmap i [$block getInsts] {$i getName}]] {
      set inst [$block findInst $name]
      if { [string match spare_* $name] && [string match SDF* [[$inst getMaster] getName]] } {
        set flop $inst
        break
      }
    }
    if { $gate_net eq "NULL" || $flop eq "NULL" } {
      puts "plant: no clock gate output or no spare flop"
      exit 1
    }
    set clk [$flop findITerm CLK]
    $clk disconnect
    $clk connect $gate_net
    puts "plant: [$flop getName] clocked from [$gate_net getName]"
  }
  default {
    puts "plant: no fault of kind $::env(FAULT_KIND)"
    exit 1
  }
}

write_def $::env(FAULT_OUTPUT)
