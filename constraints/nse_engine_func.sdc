source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1111.1 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the cells' derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan_en is low in functional operation, so the clock gates follow their enables; the shift mode
# times it high
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# the 10 fF load stands for the boundary repeater and about 40 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# query stream
set core [at_mean_arrival clk_core]
set query_inputs [get_ports {query_valid query_data*}]
set_input_delay {*}$core -max 445 $query_inputs
set_input_delay {*}$core -min 0 $query_inputs
set_output_delay {*}$core -max 500 [get_ports query_ready]
set_output_delay {*}$core -min 0 [get_ports query_ready]

# tree-load stream
set load_inputs [get_ports {load_valid load_data*}]
set_input_delay {*}$core -max 500 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 500 [get_ports load_ready]
set_output_delay {*}$core -min 0 [get_ports load_ready]

# result stream
set result_outputs [get_ports {result_valid result_data*}]
set_output_delay {*}$core -max 610 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 500 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# scan ports, each chain starting and ending on core flops
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# core reset
# rst_core_n is asynchronous and reaches only the first stage of the reset synchronizer, so it
# gets a bound of one core period in place of a budget, and no hold check
set_max_delay 1111.1 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# register port, with rst_fabric_n timed as an AHB input
set fabric [at_mean_arrival clk_fabric]
set ahb_inputs [get_ports {rst_fabric_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# configuration copy, fabric to core
# request and acknowledge each enter a two-flop synchronizer. The word is loaded with the request
# and held until the acknowledge returns, and the core takes it two core clocks after the first
# synchronizer stage, so a bound of one core period on each path leaves a core period to spare,
# and no path needs a hold check
set config_request [get_cells u_config_cdc.request*]
set config_request_sync [get_cells u_config_cdc.u_request_sync.stage1*]
set config_acknowledge [get_cells u_config_cdc.acknowledge*]
set config_acknowledge_sync [get_cells u_config_cdc.u_acknowledge_sync.stage1*]
set config_hold [get_cells u_config_cdc.hold*]
set config_word [get_cells u_config_cdc.word*]
set_max_delay 1111.1 -ignore_clock_latency -from $config_request -to $config_request_sync
set_false_path -hold -from $config_request -to $config_request_sync
set_max_delay 1111.1 -ignore_clock_latency -from $config_acknowledge -to $config_acknowledge_sync
set_false_path -hold -from $config_acknowledge -to $config_acknowledge_sync
set_max_delay 1111.1 -ignore_clock_latency -from $config_hold -to $config_word
set_false_path -hold -from $config_hold -to $config_word

# status and counter snapshot, core to fabric
# the same handshake in the other direction. The core loads the snapshot with the acknowledge and
# holds it until the next request, and the fabric copies it two fabric clocks after the first
# synchronizer stage
set snapshot_request [get_cells u_snapshot_cdc.request*]
set snapshot_request_sync [get_cells u_snapshot_cdc.u_request_sync.stage1*]
set snapshot_acknowledge [get_cells u_snapshot_cdc.acknowledge*]
set snapshot_acknowledge_sync [get_cells u_snapshot_cdc.u_acknowledge_sync.stage1*]
set snapshot_hold [get_cells u_snapshot_cdc.hold*]
set snapshot_copy [get_cells {u_snapshot_cdc.status_copy* u_snapshot_cdc.counter_copy*}]
set_max_delay 1111.1 -ignore_clock_latency -from $snapshot_request -to $snapshot_request_sync
set_false_path -hold -from $snapshot_request -to $snapshot_request_sync
set_max_delay 1111.1 -ignore_clock_latency -from $snapshot_acknowledge -to $snapshot_acknowledge_sync
set_false_path -hold -from $snapshot_acknowledge -to $snapshot_acknowledge_sync
set_max_delay 1111.1 -ignore_clock_latency -from $snapshot_hold -to $snapshot_copy
set_false_path -hold -from $snapshot_hold -to $snapshot_copy

# scan lockup latches
# a lockup latch exists only where a stitched chain changes clock. It is clocked by the flop ahead
# of it, so the path from it to the next flop crosses to the other clock. In functional mode that
# path is a scan path that scan_en blocks, so it gets the crossings' bound and no hold check. The
# latches are added after global placement, so the constraint applies only once they exist.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set_max_delay 1111.1 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}
