# revision B0, read after nse_engine_func.sdc

# configuration word, fabric to core
# the core's copy of configuration bit 22 takes the word's next value, so it
# loads from the holding register at the same edge and under the same
# synchronized request as the word, with the same bound and no hold check.
# the copy is spare flop 0 of group 13.
set config_hold [get_cells u_config_cdc.hold*]
set late_accept [get_cells spare_13_flop_0]
set_max_delay 1111.1 -ignore_clock_latency -from $config_hold -to $late_accept
set_false_path -hold -from $config_hold -to $late_accept
