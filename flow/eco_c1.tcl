# revision C1 as a metal-only change of C0's final routed database
# every edit moves an instance pin from one net to another. each spare is
# picked by query: the nearest free spare of its kind to the cell it serves.
# the nets that the spares drive are named after the change that they belong
# to (c1_hold_*, c1_held_*), which the spare count reads back from the
# netlist. the other instance names are those of C0's frozen netlist, and any
# that is missing stops the script.

source $::env(SCRIPTS_DIR)/load.tcl
load_design c0_final.odb c0_final.sdc

set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_edits.tcl]

set ::edits {}
set ::spares_taken {}

# nets of C0 that the change reads, at pins of named registers where there
# are any. the gates' names are those of layout C0-3 and change with every
# synthesis

# data phase write to CONFIG, and its inverse
set write_config [net_of _073123_ Y]
set write_config_n [net_of _073124_ Y]
# fabric reset, active high: the branch of its buffer tree nearest the spares
set reset_fabric [net_of rebuffer19055 Y]
# settle[7] and neither request nor synchronized acknowledge
set load_hold [net_of _073763_ Y]
set hold_23_kept [net_of {u_config_cdc.hold[23]$_DFF_P_} D]
# address phase word 1, CONFIG
set config_address [net_of _089246_ Y]
# low while a read other than STATUS loads the read data, out of reset
set read_other [net_of _089237_ Y]
set read_23 [net_of {u_regport.ahb_hrdata[23]$_SDFFE_PP0P_} D]
set ready_next [net_of {u_dispatch.query_ready$_DFF_P_} D]
# word[23], the inverter on the flop's QN
set copy [net_of _071047_ Y]
set copy_n [net_of {u_config_cdc.word[23]$_DFF_P_} QN]
# the dispatch's drain condition
set drained [net_of _099875_ Y]
# core reset, active high: the branch of its buffer tree nearest the spares
set reset_core [net_of rebuffer19102 Y]
# spare_low[1] through its hold buffer
set held_q [net_of {u_snapshot_cdc.hold[3]$_DFF_P_} D]

# ahb_hwdata[23] had no load in C0, and may have no net
set port [$block findBTerm {ahb_hwdata[23]}]
if { $port eq "NULL" } {
  error "eco: no port ahb_hwdata\[23\]"
}
if { [$port getNet] eq "NULL" } {
  set port_net [odb::dbNet_create $block {ahb_hwdata[23]}]
  $port_net setSigType SIGNAL
  $port connect $port_net
}
set hwdata_23 [[$port getNet] getName]

global_route -start_incremental

# change 1: the query hold

# QUERY_HOLD in a spare flop on clk_fabric beside the register port
set flop [take_spare flop {u_regport.late_select$_SDFFE_PP0P_} clk_fabric]
set hold_n [net_of $flop QN]

# ahb_hwdata[23] had no load in C0; a spare buffer near its pin takes it
set buffer [take_spare buf {ahb_hwdata[23]}]
connect $buffer A $hwdata_23
connect $buffer Y c1_hold_hwdata_23

set hold_inv [take_spare inv $flop]
connect $hold_inv A $hold_n
connect $hold_inv Y c1_hold_query_hold

# the register's value as a read right behind the write sees it
set value [take_spare ao22 $flop]
connect $value A1 $write_config
connect $value A2 c1_hold_hwdata_23
connect $value B1 $write_config_n
connect $value B2 c1_hold_query_hold
connect $value Y c1_hold_config_23
set value_inv [take_spare inv $flop]
connect $value_inv A c1_hold_config_23
connect $value_inv Y c1_hold_config_23_n
set next [take_spare nor2 $flop]
connect $next A $reset_fabric
connect $next B c1_hold_config_23_n
connect $next Y c1_hold_query_hold_next
connect $flop D c1_hold_query_hold_next

# read data bit 23 gains the CONFIG term of the other bits
set read_term [take_spare nand2 {u_regport.ahb_hrdata[23]$_SDFFE_PP0P_}]
connect $read_term A $config_address
connect $read_term B c1_hold_config_23
connect $read_term Y c1_hold_read_config_n
set read_inv [take_spare inv {u_regport.ahb_hrdata[23]$_SDFFE_PP0P_}]
connect $read_inv A $read_23
connect $read_inv Y c1_hold_read_23_n
set read_next [take_spare oai21 {u_regport.ahb_hrdata[23]$_SDFFE_PP0P_}]
connect $read_next A1 $read_other
connect $read_next A2 c1_hold_read_config_n
connect $read_next B c1_hold_read_23_n
connect $read_next Y c1_hold_read_23_next
connect {u_regport.ahb_hrdata[23]$_SDFFE_PP0P_} D c1_hold_read_23_next

# the holding register's bit 23 loads the register with the rest of the word
set load_term [take_spare aoi21 {u_config_cdc.hold[23]$_DFF_P_}]
connect $load_term A1 $load_hold
connect $load_term A2 c1_hold_query_hold
connect $load_term B $hold_23_kept
connect $load_term Y c1_hold_hold_23_next_n
set load_inv [take_spare inv {u_config_cdc.hold[23]$_DFF_P_}]
connect $load_inv A c1_hold_hold_23_next_n
connect $load_inv Y c1_hold_hold_23_next
connect {u_config_cdc.hold[23]$_DFF_P_} D c1_hold_hold_23_next

# query_ready falls the cycle after the core's copy rises; the spare's second
# pair stays on its tie-low net
set ready_gate [take_spare ao22 {u_dispatch.query_ready$_DFF_P_}]
connect $ready_gate A1 $ready_next
connect $ready_gate A2 $copy_n
connect $ready_gate Y c1_hold_query_ready_next
connect {u_dispatch.query_ready$_DFF_P_} D c1_hold_query_ready_next

# change 2: HELD in the second spare status flop, masked by the copy

set held_term [take_spare nand2 {u_status.spare_low[1]$_DFF_P_}]
connect $held_term A $drained
connect $held_term B $copy
connect $held_term Y c1_held_empty_n
set held_next [take_spare nor2 {u_status.spare_low[1]$_DFF_P_}]
connect $held_next A c1_held_empty_n
connect $held_next B $reset_core
connect $held_next Y c1_held_next
connect {u_status.spare_low[1]$_DFF_P_} D c1_held_next

set held_mask [take_spare ao22 {u_snapshot_cdc.hold[3]$_DFF_P_}]
connect $held_mask A1 $held_q
connect $held_mask A2 $copy
connect $held_mask Y c1_held_status_3
connect {u_snapshot_cdc.hold[3]$_DFF_P_} D c1_held_status_3

# spares stay kept from repair
foreach name $::spares_taken {
  [find_inst $name] setDoNotTouch 1
}

puts "eco: [llength $::spares_taken] spare cells taken, [llength $::edits] pin moves"
foreach edit $::edits {
  puts "eco: $edit"
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_rewired.odb

# routing of the touched nets
dict for {name unused} $::touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $::touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_global_route.odb

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [detailed_route_num_drvs]
if { $drc_count != 0 } {
  error "eco: $drc_count routing violations left"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
