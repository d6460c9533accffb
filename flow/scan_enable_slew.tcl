# slew of the scan enable tree on the routed and extracted database, timed
# as the routed ECO stage times it, against the readings of the reference
# file (SCAN_ENABLE_SLEW_REFERENCE, lines of "pin ps"). A reading off its
# reference by more than SCAN_ENABLE_SLEW_TOLERANCE percent, or a pin that
# the database lacks, fails.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/switching_cases.tcl
load_design 6_final.odb 6_final.sdc
set path $::env(SCAN_ENABLE_SLEW_REPORT)
file delete $path

# both modes, as at the ECO stage
set_mode func
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_CONSTRAINTS_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

set ports {}
if { [info exists ::env(ECO_SLEW_SWITCHING_PORTS)] } {
  set ports $::env(ECO_SLEW_SWITCHING_PORTS)
}
lift_cases [switching_cases $ports {func shift}] func

set references {}
set handle [open $::env(SCAN_ENABLE_SLEW_REFERENCE)]
foreach line [split [read $handle] "\n"] {
  regsub {#.*$} $line {} line
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 2 || ![string is double -strict [lindex $line 1]] } {
    error "scan enable slew: unread line in $::env(SCAN_ENABLE_SLEW_REFERENCE): $line"
  }
  lappend references $line
}
close $handle
if { [llength $references] == 0 } {
  error "scan enable slew: no pins in $::env(SCAN_ENABLE_SLEW_REFERENCE)"
}

set tolerance $::env(SCAN_ENABLE_SLEW_TOLERANCE)
set failed 0
set report [open $path w]
puts $report "scan enable slew at the slow corner, case analysis lifted on: [expr {$ports eq {} ? {none} : $ports}]"
puts $report [format "%-60s %9s %9s %7s" pin reference reading "off %"]
foreach entry $references {
  lassign $entry name expected
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    puts $report [format "%-60s %9.1f %9s %7s  FAIL no such pin" $name $expected - -]
    incr failed
    continue
  }
  set reading [get_property $pin slew_max]
  set off [expr {100.0 * ($reading - $expected) / $expected}]
  set verdict ok
  if { abs($off) > $tolerance } {
    set verdict FAIL
    incr failed
  }
  puts $report [format "%-60s %9.1f %9.1f %+7.1f  %s" $name $expected $reading $off $verdict]
}
if { $failed } {
  puts $report "FAIL scan enable slew: $failed of [llength $references] pins missing or more than $tolerance% off the reference"
} else {
  puts $report "PASS scan enable slew: [llength $references] pins within $tolerance% of the reference"
}
close $report
