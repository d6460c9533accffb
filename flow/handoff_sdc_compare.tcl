# Port-path timing of the routed block under one set of constraints, for the
# comparison of the hand-off constraints with the project's: the worst paths
# from every input and to every output, setup and hold, at both corners.
source [file join [file dirname [info script]] handoff_load.tcl]

set out [open $::env(HANDOFF_REPORT) w]
foreach delay {max min} {
  foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 200 -endpoint_path_count 1]
    puts $out "$side $delay: [llength $paths] paths"
    foreach path $paths {
      puts $out [format "%s %s %s %s %.2f" $side $delay [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
close $out
