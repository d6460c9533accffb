source /opt/signoff/sdc.tcl

# clocks
# the tester gives both clocks at 100 MHz on a common edge, so they are timed together here
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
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

# scan_en holds every flop on its scan input and every clock gate open for the whole shift
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
# the 10 fF load stands for the boundary repeater and about 40 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan chains, each starting and ending on core flops
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports, at the tightest of their functional budgets
set core_inputs [get_ports {query_valid query_data* load_valid load_data* result_ready}]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {query_ready load_ready result_valid result_data*}]
set_output_delay {*}$core -max 610 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core reset
# rst_core_n is asynchronous and reaches only the first stage of the reset synchronizer, so it
# gets a bound of one functional core period in place of a budget, and no hold check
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
