source [file dirname [info script]]/timing_report.tcl

# slack on the global route's parasitics, after its repair
set path $::env(REPORTS_DIR)/5_1_grt_timing.rpt
file delete $path
write_timing_report $path "after global routing and repair"
