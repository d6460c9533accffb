# the sign-off timer's reading of the scan enable tree's slew on a sign-off
# run's layout and slow-corner parasitics, for flow/scan_enable_slew.tcl.
# Written for each driver of SLEW_DRIVERS: its output pin and its slowest
# load, and the worst pin of the run's own slew item, whose reading must
# equal the figure of report.json.
package require json

set run $::env(SLEW_SIGNOFF_RUN)
suppress_message STA 1212
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
source $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $run/parasitics/SS.spef

proc slew_of { pin } {
  format %.1f [get_property $pin slew_max]
}

set rows {}
foreach driver $::env(SLEW_DRIVERS) {
  set output [get_pins -quiet $driver/Y]
  if { [llength $output] != 1 } {
    error "scan enable slew reference: no pin $driver/Y"
  }
  set slowest {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter direction==input] {
    if { $slowest eq {} || [get_property $load slew_max] > [get_property $slowest slew_max] } {
      set slowest $load
    }
  }
  lappend rows [list [get_full_name $output] [slew_of $output] "$driver, [get_property [get_cells $driver] ref_name]"]
  lappend rows [list [get_full_name $slowest] [slew_of $slowest] "slowest of [llength [get_pins -of_objects [get_nets -of_objects $output] -filter direction==input]] loads"]
}

# the worst pin that sign-off's slew item names, read again here
set handle [open $run/report.json]
set report [json::json2dict [read $handle]]
close $handle
set text {}
foreach item [dict get $report checks electrical items] {
  if { [dict get $item name] eq "slew/func/SS" } {
    set text [dict get $item text]
  }
}
if { ![regexp {worst (\S+) ([0-9.]+) ns} $text -> worst figure] } {
  error "scan enable slew reference: no worst pin in the slew item of $run/report.json"
}
set reading [slew_of [get_pins $worst]]
if { abs($reading - 1000.0 * $figure) > 0.5 } {
  error "scan enable slew reference: $worst reads $reading ps here and [expr {1000.0 * $figure}] ps in $run/report.json"
}
lappend rows [list $worst $reading "worst pin of sign-off's slew item"]

set handle [open $::env(SLEW_REFERENCE) w]
puts $handle "# written by make $::env(SLEW_TARGET) from the sign-off run"
puts $handle "# $::env(SLEW_RUN_NAME): its layout and SS extraction under the functional"
puts $handle "# constraints, timed as sign-off times them. Slowest of rise and fall, in ps."
foreach row $rows {
  lassign $row pin ps note
  puts $handle [format "%-60s %7s  # %s" $pin $ps $note]
}
close $handle
