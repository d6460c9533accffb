# speed grade 1066, scan shift mode: the tester gives both clocks at 100 MHz
# on a common edge, so they are timed together. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# the grade's functional core period, for the asynchronous reset's bound
set core_period 937.5

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
foreach {clock setup} {clk_core 33 clk_fabric 60} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
}
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# on-chip variation, twice the cells' derate on the typical-only SRAM views
foreach {kind early late} {-cell_delay 0.95 1.05 -net_delay 0.95 1.05} {
    set_timing_derate -early $early $kind
    set_timing_derate -late $late $kind
}
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan_en holds every flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# chains at 2 ns each way; functional ports at the tightest of their
# functional budgets; the register port as in functional mode
set budgets {
    clk_core   input  2000 {scan_in*}
    clk_core   output 2000 {scan_out*}
    clk_core   input  500  {query_valid query_data* load_valid load_data* result_ready}
    clk_core   output 610  {query_ready load_ready result_valid result_data*}
    clk_fabric input  1000 {rst_fabric_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}
    clk_fabric output 1000 {ahb_hrdata* ahb_hreadyout ahb_hresp}
}
foreach {clock direction late ports} $budgets {
    set reference [at_mean_arrival $clock]
    set_${direction}_delay {*}$reference -max $late [get_ports $ports]
    set_${direction}_delay {*}$reference -min 0 [get_ports $ports]
}

# rst_core_n is asynchronous and reaches only the first stage of the reset
# synchronizer: a bound of one functional core period, and no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
