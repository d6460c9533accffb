proc fail { message } {
  puts "FAIL clock activity: $message"
  exit 1
}

foreach name {CLOCK_LIBS CLOCK_ODB CLOCK_SPEF CLOCK_PORTS_SDC CLOCK_ACTIVITY CLOCK_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_ODB) $::env(CLOCK_SPEF) \
                $::env(CLOCK_PORTS_SDC) $::env(CLOCK_ACTIVITY)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}
set roots {clk_core clk_fabric}
if { [info exists ::env(CLOCK_ROOTS)] } {
  set roots $::env(CLOCK_ROOTS)
}
set out $::env(CLOCK_OUT)
file mkdir $out

# window activity
# one row per pin (instance.pin) or port, transitions per second and share high
set handle [open $::env(CLOCK_ACTIVITY)]
if { [gets $handle] ne "name\tdensity\tduty" } {
  fail "$::env(CLOCK_ACTIVITY) has no header name, density, duty"
}
set activity [dict create]
set line_number 1
while { [gets $handle line] >= 0 } {
  incr line_number
  set fields [split $line \t]
  if { [llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] \
         || ![string is double -strict [lindex $fields 2]] } {
    fail "$::env(CLOCK_ACTIVITY) line $line_number is not name, density, duty"
  }
  dict set activity [lindex $fields 0] [lrange $fields 1 2]
}
close $handle
puts "activity rows [dict size $activity]"

suppress_message STA 1212
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

proc plain { name } {
  string map {\\ {}} $name
}

# liberty view of each master and pin
set cell_kind [dict create]
set pin_kind [dict create]
proc kind_of { master } {
  global cell_kind pin_kind
  set name [$master getName]
  if { [dict exists $cell_kind $name] } {
    return [dict get $cell_kind $name]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $lib_cell eq "" } {
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        fail "no Liberty cell for master $name"
      }
    }
    dict set cell_kind $name physical
    dict set pin_kind $name {}
    return physical
  }
  if { [$master isBlock] } {
    set kind macro
  } elseif { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
    set kind buffer
  } else {
    set kind logic
  }
  foreach port [get_lib_pins -of_objects $lib_cell] {
    dict set pin_kind $name [get_name $port] \
      [list [get_property $port is_clock] [get_property $port is_register_clock]]
  }
  dict set cell_kind $name $kind
  return $kind
}

# clock network trace
# a clock pin that is not a register clock marks an integrated clock gate, which
# passes the clock on through its output. combinational cells other than
# buffers and inverters are listed as other and traced through.
set traced [dict create]
set clock_pins [dict create]
set rows {}
set pin_rows {}
foreach clock $roots {
  set bterm [$block findBTerm $clock]
  if { $bterm eq "NULL" } {
    fail "no port $clock"
  }
  dict set clock_pins $clock 1
  set queue [list [list [$bterm getNet] 0 -]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net depth gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [plain [$inst getName]]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin_name [[$iterm getMTerm] getName]
      dict set clock_pins $inst_name.$pin_name 1
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set kind [kind_of $master]
      if { ![dict exists $pin_kind $cell $pin_name] } {
        fail "no Liberty pin $cell/$pin_name"
      }
      lassign [dict get $pin_kind $cell $pin_name] is_clock is_register_clock
      # a register file has a read and a write clock pin
      if { [dict exists $traced $inst_name] } {
        lassign [dict get $traced $inst_name] role first_clock
        if { $role ne "macro" || !$is_clock || $first_clock ne $clock } {
          fail "$inst_name is reached twice, the second time from $clock at $pin_name"
        }
        lappend pin_rows [list $inst_name $pin_name clock_in]
        continue
      }
      set next {}
      if { $kind eq "macro" } {
        set role macro
      } elseif { $kind eq "buffer" } {
        set role tree_buffer
        set next $gate
      } elseif { $is_register_clock } {
        set role flop
      } elseif { $is_clock } {
        set role clock_gate
        set next $inst_name
      } else {
        set role other
        set next $gate
      }
      if { $role in {macro flop} && !$is_clock } {
        fail "$clock reaches $inst_name ($cell) at $pin_name, which is no clock pin"
      }
      dict set traced $inst_name [list $role $clock]
      lappend rows [list $inst_name $cell $role $clock $gate $depth]
      lappend pin_rows [list $inst_name $pin_name clock_in]
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if { $other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND} || $other eq $iterm } {
          continue
        }
        set other_pin [[$other getMTerm] getName]
        if { [$other getIoType] eq "OUTPUT" } {
          lappend pin_rows [list $inst_name $other_pin output]
          if { $next ne "" } {
            lappend queue [list $other_net [expr {$depth + 1}] $next]
          }
        } elseif { ![lindex [dict get $pin_kind $cell $other_pin] 0] } {
          lappend pin_rows [list $inst_name $other_pin input]
        }
      }
    }
  }
}
puts "traced instances [llength $rows]"

set untraced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" || [dict exists $traced [plain [$inst getName]]] } {
    continue
  }
  kind_of $master
  dict for {pin kind} [dict get $pin_kind [$master getName]] {
    if { [lindex $kind 0] } {
      lappend untraced "[plain [$inst getName]]/$pin"
    }
  }
}
if { [llength $untraced] } {
  fail "[llength $untraced] clock pins have no traced clock, first [lrange $untraced 0 4]"
}

set handle [open $out/trace_cells.tsv w]
puts $handle "instance\tcell\trole\tclock\tgate\tdepth"
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
set handle [open $out/trace_pins.tsv w]
puts $handle "instance\tpin\tuse"
foreach row $pin_rows {
  puts $handle [join $row \t]
}
close $handle

# clock-only activity
# every pin keeps its window share high, so that state-dependent tables pick the
# same states as in the sign-off run, but only clock network pins toggle
if { [sta::network_leaf_instances] eq "" } {
  fail "no leaf instances in $::env(CLOCK_ODB)"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
read_spef $::env(CLOCK_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CLOCK_PORTS_SDC)

set missing {}
set annotated 0
set toggling 0
proc annotate { option object name } {
  global activity clock_pins missing annotated toggling
  if { ![dict exists $activity $name] } {
    lappend missing $name
    return
  }
  lassign [dict get $activity $name] density duty
  if { ![dict exists $clock_pins $name] } {
    set density 0
  } else {
    incr toggling
  }
  set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
  incr annotated
}

foreach port [get_ports *] {
  if { [get_property $port direction] eq "input" } {
    annotate -input_ports $port [plain [get_full_name $port]]
  }
}
set timer_inst [dict create]
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] eq "NULL" } {
    continue
  }
  set inst_name [plain [get_full_name $inst]]
  if { [dict exists $traced $inst_name] } {
    dict set timer_inst $inst_name $inst
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    annotate -pins $pin [string map {/ .} [plain [get_full_name $pin]]]
  }
}
if { [llength $missing] } {
  fail "[llength $missing] pins have no window activity, first [lrange $missing 0 4]"
}
puts "annotated pins $annotated, toggling $toggling"

set handle [open $out/clock_only_power.tsv w]
puts $handle "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach row $rows {
  if { ![dict exists $timer_inst [lindex $row 0]] } {
    fail "the timer has no instance [lindex $row 0]"
  }
  set inst [dict get $timer_inst [lindex $row 0]]
  puts $handle [join [list [lindex $row 0] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $handle
puts "CLOCK ACTIVITY DONE"
