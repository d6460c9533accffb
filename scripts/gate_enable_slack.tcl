# worst setup and hold slack at the enable of each clock gate, by class of
# gate, on a sign-off run's layout and extraction at one corner, timed with
# the functional constraints as sign-off times them (review finding G5).
# GATE_RUN: the run folder; GATE_LIBS, GATE_SDC, GATE_CORNER (SS or FF).
set run $::env(GATE_RUN)
suppress_message STA 1212
foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$::env(GATE_CORNER).spef
set ::clock_tree_built 1
source $::env(GATE_SDC)
set_propagated_clock [all_clocks]

set worst [dict create]
set count 0
foreach inst [get_cells -hierarchical *] {
  if { ![string match ICG* [get_property $inst ref_name]] } {
    continue
  }
  incr count
  set name [get_full_name $inst]
  # the class: the gate's name with its indices and the cell's own name taken off
  regsub -all {\[[0-9]+\]} [regsub {\.u_cell$} $name ""] {[]} class
  set pin [get_pins $name/ENA]
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    if { [llength $path] == 0 } {
      error "gate enable slack: no $kind path to $name/ENA"
    }
    set slack [sta::time_sta_ui [[lindex $path 0] slack]]
    set key [list $class $kind]
    if { ![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0] } {
      dict set worst $key [list $slack $name]
    }
  }
}
if { $count == 0 } {
  error "gate enable slack: no clock gate found"
}
puts [format "%-60s %-6s %9s  %s" class check "slack ps" "worst gate"]
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] slack name
  puts [format "%-60s %-6s %9.1f  %s" [lindex $key 0] [lindex $key 1] $slack $name]
}
puts "GATE ENABLE SLACK DONE $count gates, corner $::env(GATE_CORNER)"
