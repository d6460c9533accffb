# speed grade 1066, functional mode: B0's function with clk_core at the
# LPDDR5X-8533 command clock (1066.7 MHz). Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

set core_period 937.5
set fabric_period 2000

# clocks and their uncertainty
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
foreach {clock setup} {clk_core 33 clk_fabric 60} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
}
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# on-chip variation: 5% on cells and wires, and 10% on the SRAM macros,
# whose views are typical only
foreach {kind early late} {-cell_delay 0.95 1.05 -net_delay 0.95 1.05} {
    set_timing_derate -early $early $kind
    set_timing_derate -late $late $kind
}
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# every port is driven by a BUFx4 and loaded by 10 fF, which stand for the
# top's boundary repeater and about 40 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets: the requirements' figures, which do not scale with the
# period, since the top's flops, drivers and wires at the ports do not
# speed up. Each row: clock, direction, late budget, ports.
set budgets {
    clk_core   input  445  {query_valid query_data*}
    clk_core   output 500  {query_ready}
    clk_core   input  500  {load_valid load_data*}
    clk_core   output 500  {load_ready}
    clk_core   output 610  {result_valid result_data*}
    clk_core   input  500  {result_ready}
    clk_core   input  500  {scan_in*}
    clk_core   output 500  {scan_out*}
    clk_fabric input  1000 {rst_fabric_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}
    clk_fabric output 1000 {ahb_hrdata* ahb_hreadyout ahb_hresp}
}
foreach {clock direction late ports} $budgets {
    set reference [at_mean_arrival $clock]
    set_${direction}_delay {*}$reference -max $late [get_ports $ports]
    set_${direction}_delay {*}$reference -min 0 [get_ports $ports]
}

# bounds of one core period in place of a budget, with no hold check:
# - rst_core_n is asynchronous and reaches only the first stage of the reset
#   synchronizer
# - each handshake's request and acknowledge enter a two-flop synchronizer
# - the configuration word is held in the fabric from the request until the
#   acknowledge returns, and the core takes it two core clocks after the
#   first synchronizer stage; B0's copy of bit 22 (the dispatch's
#   late_accept register) loads from the same holding register under the
#   same synchronized request
# - the status and counter snapshot is held in the core and copied by the
#   fabric two fabric clocks after the first synchronizer stage
# so each bound leaves a core period to spare.
proc bound_one_period {from to} {
    global core_period
    if {$to eq ""} {
        set_max_delay $core_period -ignore_clock_latency -from $from
        set_false_path -hold -from $from
    } else {
        set_max_delay $core_period -ignore_clock_latency -from $from -to $to
        set_false_path -hold -from $from -to $to
    }
}
bound_one_period [get_ports rst_core_n] ""
foreach handshake {u_config_cdc u_snapshot_cdc} {
    bound_one_period [get_cells $handshake.request*] [get_cells $handshake.u_request_sync.stage1*]
    bound_one_period [get_cells $handshake.acknowledge*] [get_cells $handshake.u_acknowledge_sync.stage1*]
}
bound_one_period [get_cells u_config_cdc.hold*] [get_cells {u_config_cdc.word* u_dispatch.late_accept*}]
bound_one_period [get_cells u_snapshot_cdc.hold*] [get_cells {u_snapshot_cdc.status_copy* u_snapshot_cdc.counter_copy*}]

# scan lockup latches, which exist only where a stitched chain changes clock
# (after global placement): their paths to the next flop cross clocks and
# are scan paths that scan_en blocks in functional operation
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    bound_one_period $lockups ""
}
