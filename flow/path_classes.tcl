# worst setup slack, failing endpoints and worst path of every path class,
# on a loaded and timed design (any stage from placement on). Each endpoint
# goes to the first class whose pattern its endpoint or startpoint matches;
# endpoints that match none stand in the class "other", so that nothing is
# left out. Slack is read at the slow corner.
#
#   path_classes_report FILE LABEL ?LIMIT_PS?
#
# LIMIT_PS bounds the paths that are read (endpoints with more slack count as
# passing and their class's worst slack is given as "> LIMIT").

# class, then a list of {end|start glob} pairs; globs are on full pin or port names
set ::path_classes {
    du_stage3        {end *.u_distance.distance_[xyz]*}
    du_stage4        {end *.u_distance.high_* end *.u_distance.low_* end *.u_distance.cross_*}
    du_stage5        {end *.u_distance.distance_square* end *.u_distance.radius_square*}
    du_stage6        {end *.u_distance.hit_q*}
    stage7_push      {end *.u_stack.u_macro/* end *.u_context.top0* end *.u_context.top1* end *.u_context.depth*}
    stage0_request   {end *.u_lane.req_*}
    bank_read        {start u_node_bank*.u_macro/* start u_particle_bank*.u_macro/* end u_node_bank*.u_macro/* end u_particle_bank*.u_macro/*}
    port_query_in    {start query_valid start query_data*}
    port_query_ready {end query_ready}
    port_load        {start load_valid start load_data* end load_ready}
    port_result_out  {end result_valid end result_data*}
    port_result_ready {start result_ready}
    port_ahb         {start ahb_* end ahb_* start rst_fabric_n}
    port_scan        {start scan_in* end scan_out*}
    crossings        {start rst_core_n start u_config_cdc.hold* start u_snapshot_cdc.hold*
                      end u_config_cdc.u_request_sync.stage1* end u_config_cdc.u_acknowledge_sync.stage1*
                      end u_snapshot_cdc.u_request_sync.stage1* end u_snapshot_cdc.u_acknowledge_sync.stage1*
                      start scan_lockup_*}
    dispatch_ready   {end u_dispatch.*}
    counters_credits {end u_counters.* end *.u_lane.credits* end *.u_context.tests* end u_result_merge.lane_res_credit*}
    radius           {end *.u_radius.*}
}

proc path_class_of {start end} {
    foreach {class patterns} $::path_classes {
        foreach {side pattern} $patterns {
            set name [expr {$side eq "end" ? $end : $start}]
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    return other
}

proc path_classes_report {file label {limit 500.0}} {
    set classes [concat [dict keys $::path_classes] other]
    foreach class $classes {
        set worst($class) ""
        set failing($class) 0
        set read($class) 0
    }
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
    foreach path_end $paths {
        set slack [sta::time_sta_ui [$path_end slack]]
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set class [path_class_of $start $end]
        incr read($class)
        if {$slack < 0} {
            incr failing($class)
        }
        if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack $start $end]
        }
    }
    set channel [open $file w]
    puts $channel "# path classes, $label: setup at the slow corner, [llength $paths] endpoints with slack under $limit ps read"
    puts $channel [format "%-18s %10s %8s  %s" class worst_ps failing worst_path]
    foreach class $classes {
        if {$worst($class) eq ""} {
            puts $channel [format "%-18s %10s %8d  %s" $class "> $limit" 0 "none read"]
        } else {
            lassign $worst($class) slack start end
            puts $channel [format "%-18s %10.1f %8d  %s -> %s" $class $slack $failing($class) $start $end]
        }
    }
    close $channel
}
