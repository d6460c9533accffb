# revision C0, read after nse_engine_func.sdc

# configuration word, fabric to core
# the dispatch's copy of configuration bit 22 loads from the holding register
# at the same edge and under the same synchronized request as the word, so it
# takes the word's bound and no hold check
set config_hold [get_cells u_config_cdc.hold*]
set late_accept [get_cells u_dispatch.late_accept*]
set_max_delay 1111.1 -ignore_clock_latency -from $config_hold -to $late_accept
set_false_path -hold -from $config_hold -to $late_accept
