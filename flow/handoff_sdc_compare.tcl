# Port-path timing of the routed block under one set of constraints, for the
# comparison of the hand-off constraints with the project's: the worst paths
# from every input and to every output, setup and hold, at both corners.
set mode $::env(HANDOFF_MODE)
set corners {slow fast}

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set_mode $mode
foreach corner $corners {
  read_spef -name $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
}
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}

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
