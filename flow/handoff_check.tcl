set folder $::env(HANDOFF_FOLDER)
set work $::env(HANDOFF_WORK)
set corners {slow fast}
set passed 0
set failed 0

proc result { ok name detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc listed { items } {
  if { [llength $items] == 0 } {
    return 0
  }
  return "[llength $items] ([lrange $items 0 4])"
}

proc differences { left right } {
  set missing {}
  foreach item $left {
    if { [lsearch -exact -sorted $right $item] < 0 } {
      lappend missing $item
    }
  }
  return $missing
}

# libraries, views and the final netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_lef $folder/nse_engine.lef
foreach corner $corners {
  read_liberty $folder/nse_engine_$corner.lib
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $folder/nse_engine.v
link_design nse_engine

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "[$bterm getName] [$bterm getIoType]"
}
set ports [lsort $ports]
result [expr {[llength $ports] > 0}] netlist "[llength $ports] ports, [llength [$block getInsts]] instances"

# abstract
set master [[ord::get_db] findMaster nse_engine]
if { $master eq "NULL" } {
  result 0 abstract "no macro nse_engine in $folder/nse_engine.lef"
} else {
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies [$mterm getName]
    } else {
      lappend pins "[$mterm getName] [$mterm getIoType]"
    }
  }
  set pins [lsort $pins]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set extra [differences $pins $ports]
  set missing [differences $ports $pins]
  result [expr {[llength $extra] == 0 && [llength $missing] == 0 && [llength $supplies] == 2}] abstract \
    [format "%d signal pins, supplies %s, %.3f x %.3f um, not in the netlist %s, netlist ports missing %s" \
      [llength $pins] [lsort $supplies] [expr {[$master getWidth] / double($dbu)}] \
      [expr {[$master getHeight] / double($dbu)}] [listed $extra] [listed $missing]]
}

# timing models
# each model is counted by arc role, and its pins are held to the netlist's ports
proc late_clock_to_output { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set times [dict create]
  foreach chunk [lrange [split [string map [list "\n    pin(\"" \x01] $text] \x01] 1 end] {
    set name [lindex [split $chunk \"] 0]
    # the model writes the early arc of each pair with an sdf_cond and the late one without
    foreach {match value} [regexp -all -inline \
        {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)} $chunk] {
      if { ![dict exists $times $name] || $value > [dict get $times $name] } {
        dict set times $name $value
      }
    }
  }
  return $times
}

set arc_counts {}
foreach corner $corners {
  set cell [get_lib_cells -quiet nse_engine_$corner/nse_engine]
  if { $cell eq "" } {
    result 0 "$corner model" "no cell nse_engine in library nse_engine_$corner"
    lappend arc_counts {}
    continue
  }
  set pins {}
  foreach pin [get_lib_pins nse_engine_$corner/nse_engine/*] {
    if { [$pin is_bus] } {
      continue
    }
    set direction [string toupper [get_property $pin direction]]
    lappend pins "[get_name $pin] $direction"
  }
  set pins [lsort $pins]
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  set extra [differences $pins $ports]
  set missing [differences $ports $pins]
  set needed [expr {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"]}]
  result [expr {$needed && [llength $extra] == 0 && [llength $missing] == 0}] "$corner model" \
    "[llength $pins] pins, arcs [lsort -stride 2 [dict get $roles]], not in the netlist [listed $extra], netlist ports missing [listed $missing]"
  lappend arc_counts [lsort -stride 2 [dict get $roles]]
}
result [expr {[lindex $arc_counts 0] ne {} && [lindex $arc_counts 0] eq [lindex $arc_counts 1]}] "model arcs" "the same arcs at both corners"

# a view written with both corners loaded gets the slow clock-to-output
set slow [late_clock_to_output $folder/nse_engine_slow.lib]
set fast [late_clock_to_output $folder/nse_engine_fast.lib]
set slower {}
set ratio 0.0
dict for {name time} $fast {
  if { ![dict exists $slow $name] || $time >= [dict get $slow $name] } {
    lappend slower $name
  } else {
    set ratio [expr {max($ratio, $time / [dict get $slow $name])}]
  }
}
result [expr {[dict size $fast] > 0 && [dict size $fast] == [dict size $slow] && [llength $slower] == 0}] \
  "clock to output" [format "%d outputs at the fast corner, %d at the slow, the fast at most %.2f of the slow, not faster %s" \
    [dict size $fast] [dict size $slow] $ratio [listed $slower]]

proc warnings_of { text } {
  return [regexp -all -line {^\[(WARNING|ERROR) } $text]
}

# parasitics
# nets without a load, such as spare outputs and unread macro bits, have no
# wires. a net that the netlist lacks is only a warning to read_spef, and a
# name that it lacks only a warning to read_sdc, so warnings are counted too.
foreach corner $corners {
  utl::teeStringBegin
  read_spef -name $corner $folder/nse_engine_$corner.spef
  set warnings [warnings_of [utl::teeStringEnd]]
  report_parasitic_annotation -name $corner -report_unannotated > $work/unannotated_$corner.txt
  set file [open $work/unannotated_$corner.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  set loaded {}
  set unannotated 0
  foreach line $lines {
    set name [string trim $line]
    if { [regexp {^Found } $name] || $name eq "" } {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 } {
      lappend loaded $name
    }
  }
  result [expr {[llength $lines] > 0 && [llength $loaded] == 0 && $warnings == 0}] "$corner parasitics" \
    "$unannotated drivers without parasitics, with loads [listed $loaded], $warnings warnings"
}

# constraints of both modes on both corners
# set_mode makes the modes, which define_scene needs
foreach mode {func shift} {
  set_mode $mode
}
foreach mode {func shift} {
  foreach corner $corners {
    set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
  }
}
# a hand-off file stands alone: it sources nothing and calls none of the
# procedures of the project's constraints, and its port budgets name their
# reference registers
foreach mode {func shift} {
  set_mode $mode
  set file [open $folder/nse_engine_$mode.sdc]
  set text [read $file]
  close $file
  set sourced [regexp -all -line {^\s*source\s} $text]
  set procedures [regexp -all {mean_clock_arrival|at_mean_arrival|clock_tree_built} $text]
  set referenced [regexp -all -line {^set_(input|output)_delay .*-reference_pin } $text]
  utl::teeStringBegin
  read_sdc $folder/nse_engine_$mode.sdc
  set warnings [warnings_of [utl::teeStringEnd]]
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  result [expr {$clocks eq {clk_core clk_fabric} && $warnings == 0 && $sourced == 0 && $procedures == 0
                && $referenced > 0}] "$mode constraints" \
    "clocks $clocks, $warnings warnings, $sourced source commands, $procedures calls of the project's procedures,\
 $referenced port delays against a reference pin"
}

puts "handoff views: $passed passed, $failed failed"
