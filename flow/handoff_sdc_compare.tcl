# Port-path timing of the routed block under one set of constraints, for the
# comparison of the hand-off constraints with the project's: the worst paths
# from every input and to every output, setup and hold, at both corners, up
# to 200 a clock group, and the worst path of each port on its own.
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

# and the worst path of each port on its own, setup and hold, so that every
# port with a timed path is compared and not only the worst of a clock group
# (clock ports are left out: their paths are the registers')
foreach delay {max min} {
  foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    set lines {}
    foreach port $ports {
      if { [string match clk_* [get_full_name $port]] } {
        continue
      }
      foreach path [find_timing_paths -$side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        lappend lines [format "port %s %s %s %s %.2f" $side $delay [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
    puts $out "port $side $delay: [llength $lines] paths"
    foreach line $lines {
      puts $out $line
    }
  }
}
close $out
