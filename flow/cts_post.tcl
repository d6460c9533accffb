source [file dirname [info script]]/timing_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree leaves
# a leaf is a net reached from the clock port through the tree's buffers and
# inverters, with no clock gate on the way, that drives register clock pins.
proc tree_leaves { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master_name] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master_name] } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "clock tree: leaf [$net getName] has no driver"
}

# sram clock pins
# each macro gets a copy of the leaf driver nearest its clock pin, fed from
# the same net as that driver and placed beside the pin, so that the macro is
# clocked as the registers around it are.
set pins_by_macro [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend pins_by_macro $inst_name [list $pin_name $net_name]
}
set leaves_by_root [dict create]
set report [open $::env(REPORTS_DIR)/4_cts_tree.rpt w]
set index 0
dict for {inst_name pins} $pins_by_macro {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  if { ![dict exists $leaves_by_root $root] } {
    dict set leaves_by_root $root [tree_leaves $root]
  }
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest NULL
  set nearest_distance 0
  foreach leaf [dict get $leaves_by_root $root] {
    set box [[driver_of $leaf] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if { $nearest eq "NULL" || $distance < $nearest_distance } {
      set nearest [driver_of $leaf]
      set nearest_distance $distance
    }
  }
  if { $nearest eq "NULL" } {
    error "clock tree: [$root getName] has no leaf for $inst_name"
  }

  set master [[ord::get_db] findMaster [regsub {^BUFx[0-9a-z]+_} [[$nearest getMaster] getName] BUFx12f_]]
  set buffer [odb::dbInst_create $block $master [format sram_clock_buffer_%d $index]]
  set net [odb::dbNet_create $block [format sram_clock_%d $index]]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  set box [$nearest getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts $report [format "%s from a copy of %s (%s), which stood %.1f um from its clock pin" \
    $inst_name [$nearest getName] [$master getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}
global_connect

# trees in step
# shift mode clocks both trees from one tester edge and times the paths
# between them, hold included, while the clk_fabric tree is far shorter than
# the core's. buffers go in at its root until the mean clock arrival at its
# registers comes within 10 ps of the core's, at the slow corner.
proc mean_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    error "clock tree: no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

estimate_parasitics -placement
set core_arrival [mean_arrival clk_core]
set fabric_port [$block findBTerm clk_fabric]
set port_box [$fabric_port getBBox]
set leaf_master [[driver_of [lindex [tree_leaves [$fabric_port getNet]] 0]] getMaster]
set delay_master [[ord::get_db] findMaster [regsub {^BUFx[0-9a-z]+_} [$leaf_master getName] BUFx2_]]
set delays 0
while { [set fabric_arrival [mean_arrival clk_fabric]] < $core_arrival - 10 && $delays < 24 } {
  set port_net [$fabric_port getNet]
  set buffer [odb::dbInst_create $block $delay_master [format clk_fabric_delay_%d $delays]]
  set net [odb::dbNet_create $block [format clk_fabric_delayed_%d $delays]]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer getFirstOutput] connect $net
  $buffer setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin] + $delays * [$delay_master getHeight]}]
  $buffer setPlacementStatus PLACED
  incr delays
  estimate_parasitics -placement
}
puts $report [format "clk_fabric root delayed by %d %s, mean register clock arrival %.1f ps against %.1f ps on clk_core" \
  $delays [$delay_master getName] $fabric_arrival $core_arrival]
global_connect
close $report

# port budgets
# the constraints count the port delays from the mean clock arrival, which the
# built tree now gives.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_report $::env(REPORTS_DIR)/4_cts_tree.rpt "after the tree, before repair"

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack at both corners
set macro_pins [get_pins *u_macro/*]
set report [open $::env(REPORTS_DIR)/4_cts_tree.rpt a]
puts $report [format "worst hold slack at the sram pins, fast corner %.1f ps" \
  [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner fast -to $macro_pins -sort_by_slack] 0] slack]]]
close $report
write_timing_report $::env(REPORTS_DIR)/4_cts_tree.rpt "after the tree, repair and legalization"
