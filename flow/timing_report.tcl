# slack, tree and repair figures at both corners, appended to a report
proc write_timing_report { path title } {
  set report [open $path a]
  puts $report "$title"
  foreach corner {slow fast} {
    foreach delay {max min} {
      set worst {}
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if { $worst eq {} || $slack < $worst } {
          set worst $slack
        }
      }
      puts $report [format "  %s corner, worst %s slack %.1f ps" $corner [dict get {max setup min hold} $delay] $worst]
    }
  }
  close $report

  sta::redirect_file_append_begin $path
  report_tns -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -setup -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -group_path_count 10 -format end
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  sta::redirect_file_end
}
