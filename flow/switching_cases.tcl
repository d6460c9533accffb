# ports that switch at the edges of shift, such as scan_en, are held
# constant by each mode's case analysis, and the flow's timer gives the
# driver of a constant net no slew. Lifting the case has these nets timed as
# switching; holding it again restores the modes as constrained.

# the held values, as {mode port value} for each mode that holds a port
proc switching_cases { names modes } {
  set cases {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if { [llength $port] != 1 } {
      error "switching ports: no port $name"
    }
    foreach mode $modes {
      set_mode $mode
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if { $value in {0 1} } {
        lappend cases [list $mode $port $value]
      }
    }
  }
  set_mode [lindex $modes 0]
  if { [llength $names] && [llength $cases] == 0 } {
    error "switching ports: no mode holds $names by case analysis"
  }
  return $cases
}

# lifted for slew, held again for everything else
proc lift_cases { cases home } {
  set_cases $cases $home lift
}

proc hold_cases { cases home } {
  set_cases $cases $home hold
}

proc set_cases { cases home action } {
  if { [llength $cases] == 0 } {
    return
  }
  foreach case $cases {
    lassign $case mode port value
    set_mode $mode
    if { $action eq "lift" } {
      unset_case_analysis $port
    } else {
      set_case_analysis $value $port
    }
  }
  set_mode $home
}
