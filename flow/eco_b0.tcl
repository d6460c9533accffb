# revision B0 as a metal-only change of A0's routed database
# every edit moves an instance pin from one net to another. each spare is
# picked by query: the nearest free spare of its kind to the cell it serves.
# spare gates and flops take their inputs off their group's tie-low net, and
# the nets that the spares drive are named after the change that they belong
# to (b0_ready_*, b0_cap_*), which the spare count reads back from the
# netlist. the other instance names are those of A0's frozen netlist, and any
# that is missing stops the script.

source $::env(SCRIPTS_DIR)/load.tcl
load_design a0_final.odb a0_final.sdc

set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_edits.tcl]

set ::edits {}
set ::spares_taken {}

# nets of A0 that the change reads, by the registers and ports on them where
# there are any and otherwise by an anonymous gate, with what the net is
set seen_n [net_of {u_dispatch.query_ready_seen$_DFF_P_} QN]
set loading [net_of {u_snapshot_cdc.hold[5]$_DFF_P_} D]
set not_received [net_of {u_config_cdc.received$_DFFE_PP_} QN]
set word_22_next [net_of {u_config_cdc.word[22]$_DFF_P_} D]
set word_27_next [net_of {u_config_cdc.word[27]$_DFF_P_} D]
# query_ready into the take of this cycle, a NAND with query_valid
set ready [net_of _078291_ A]
# busy_q all clear, in the drain term of the state update
set busy_none [net_of _091844_ B3]

# write_config and its inverse, as the CONFIG registers load
set write_config [net_of rebuffer17719 Y]
set write_config_n [net_of _076728_ Y]
# rst_fabric, the inverted rst_fabric_n
set reset_fabric [net_of rebuffer19129 Y]
# load_hold and its inverse, as the holding register loads
set load_hold [net_of _076790_ Y]
set load_hold_n [net_of _076791_ Y]
# hold[22], hold[26] and hold[27], each an inverter on the register's QN
set hold_22 [net_of _076233_ Y]
set hold_26 [net_of _076235_ Y]
set hold_27 [net_of _076236_ Y]
# no CONFIG read into ahb_hrdata, from the read term of bit 21
set config_read_n [net_of _076846_ Y]
# ahb_hrdata[22]'s next value, inverted
set read_22_n [net_of _103171_ Y]

set cap_n {}
foreach lane {0 1 2 3} {
  lappend cap_n [net_of "g_lane\[$lane\].u_lane.cap_q\$_DFF_P_" QN]
}
# word[26] and captured, each an inverter on the register's QN
set word_26 [net_of _076216_ Y]
set captured [net_of _078916_ Y]
# spare_low[0], an inverter on its QN
set sticky [net_of _077113_ Y]
# rst_core, in the reset term of sticky_bound
set reset_core [net_of _091833_ C]
# write_status, as clears_waiting loads
set write_status [net_of _076971_ Y]
# ahb_hwdata[2] through its input buffer
set hwdata_2 [net_of input15173 Y]

# ahb_hwdata[22] had no load in A0, and may have no net
set port [$block findBTerm {ahb_hwdata[22]}]
if { $port eq "NULL" } {
  error "eco: no port ahb_hwdata\[22\]"
}
if { [$port getNet] eq "NULL" } {
  set port_net [odb::dbNet_create $block {ahb_hwdata[22]}]
  $port_net setSigType SIGNAL
  $port connect $port_net
}
set hwdata_22 [[$port getNet] getName]

global_route -start_incremental

# change 1: query_ready threshold 2, and late acceptance

# threshold register: bits 0 and 1 swap their tie cells
set tie_high [net_of {u_dispatch.threshold[0]$_DFF_P_} D]
set tie_low [net_of {u_dispatch.threshold[1]$_DFF_P_} D]
connect {u_dispatch.threshold[0]$_DFF_P_} D $tie_low
connect {u_dispatch.threshold[1]$_DFF_P_} D $tie_high

# query_ready_late and late_accept in spare flops on clk_core
set late_seen_flop [take_spare flop {u_dispatch.query_ready_seen$_DFF_P_} clk_core]
set late_flop [take_spare flop {u_dispatch.query_ready$_DFF_P_} clk_core]
set late_seen_n [net_of $late_seen_flop QN]
set late_n [net_of $late_flop QN]

set seen_inv [take_spare inv $late_seen_flop]
connect $seen_inv A $seen_n
connect $seen_inv Y b0_ready_seen
connect $late_seen_flop D b0_ready_seen

set late_inv [take_spare inv $late_flop]
connect $late_inv A $late_n
connect $late_inv Y b0_ready_late_accept

# late_accept takes configuration bit 22, as the word takes it at the same
# edge, while the dispatch is loading from a word whose bit 27 is set, and up
# to the first configuration copy since the core reset
set rule [take_spare aoi21 $late_flop]
connect $rule A1 $loading
connect $rule A2 $word_27_next
connect $rule B $not_received
connect $rule Y b0_ready_rule_held
set rule_inv [take_spare inv $late_flop]
connect $rule_inv A b0_ready_rule_held
connect $rule_inv Y b0_ready_rule_open
set late_next [take_spare ao22 $late_flop]
connect $late_next A1 b0_ready_rule_open
connect $late_next A2 $word_22_next
connect $late_next B1 b0_ready_rule_held
connect $late_next B2 b0_ready_late_accept
connect $late_next Y b0_ready_late_next
connect $late_flop D b0_ready_late_next

# the ready that the source sampled, into the transfer of this cycle
set sampled [take_spare ao22 _078291_]
connect $sampled A1 b0_ready_late_accept
connect $sampled A2 b0_ready_seen
connect $sampled B1 $late_n
connect $sampled B2 $ready
connect $sampled Y b0_ready_sampled
connect _078291_ A b0_ready_sampled

# the same one cycle later, inverted, into the acceptance of the registered query
set sampled_seen [take_spare ao22 _094213_]
connect $sampled_seen A1 b0_ready_late_accept
connect $sampled_seen A2 $late_seen_n
connect $sampled_seen B1 $late_n
connect $sampled_seen B2 $seen_n
connect $sampled_seen Y b0_ready_sampled_seen_n
connect _094213_ A b0_ready_sampled_seen_n

# draining also waits for a late transfer
set drain [take_spare oai21 _091844_]
connect $drain A1 $late_n
connect $drain A2 $late_seen_n
connect $drain B $busy_none
connect $drain Y b0_ready_drain_blocked
set drain_inv [take_spare inv _091844_]
connect $drain_inv A b0_ready_drain_blocked
connect $drain_inv Y b0_ready_drained
connect _091844_ B3 b0_ready_drained

# fabric side: CONFIG bit 22 in a spare flop on clk_fabric, its read-back and its copy
set select_flop [take_spare flop {u_regport.restart_cap[3]$_SDFFE_PP1P_} clk_fabric]
set late_select_n [net_of $select_flop QN]

# ahb_hwdata[22] had no load in A0; a spare buffer near its pin takes it
set buffer [take_spare buf {ahb_hwdata[22]}]
connect $buffer A $hwdata_22
connect $buffer Y b0_ready_hwdata_22

set select_inv [take_spare inv $select_flop]
connect $select_inv A $late_select_n
connect $select_inv Y b0_ready_late_select
set value [take_spare ao22 $select_flop]
connect $value A1 $write_config
connect $value A2 b0_ready_hwdata_22
connect $value B1 $write_config_n
connect $value B2 b0_ready_late_select
connect $value Y b0_ready_config_22
set value_inv [take_spare inv $select_flop]
connect $value_inv A b0_ready_config_22
connect $value_inv Y b0_ready_config_22_n
set select_next [take_spare nor2 $select_flop]
connect $select_next A $reset_fabric
connect $select_next B b0_ready_config_22_n
connect $select_next Y b0_ready_late_select_next
connect $select_flop D b0_ready_late_select_next

set hold_22_gate [take_spare ao22 {u_config_cdc.hold[22]$_DFF_P_}]
connect $hold_22_gate A1 $load_hold_n
connect $hold_22_gate A2 $hold_22
connect $hold_22_gate B1 $load_hold
connect $hold_22_gate B2 b0_ready_late_select
connect $hold_22_gate Y b0_ready_hold_22_next
connect {u_config_cdc.hold[22]$_DFF_P_} D b0_ready_hold_22_next

# read data bit 22 gains the CONFIG term of the other bits
set read_next [take_spare oai21 {u_regport.ahb_hrdata[22]$_SDFFE_PP0P_}]
connect $read_next A1 $config_read_n
connect $read_next A2 b0_ready_config_22_n
connect $read_next B $read_22_n
connect $read_next Y b0_ready_read_22_next
connect {u_regport.ahb_hrdata[22]$_SDFFE_PP0P_} D b0_ready_read_22_next

# late_written in a spare flop on clk_fabric beside the holding register,
# cleared by the fabric reset and set by a CONFIG write
set written_flop [take_spare flop {u_config_cdc.hold[27]$_DFF_P_} clk_fabric]
set late_written_n [net_of $written_flop QN]
set written_next [take_spare aoi21 $written_flop]
connect $written_next A1 $write_config_n
connect $written_next A2 $late_written_n
connect $written_next B $reset_fabric
connect $written_next Y b0_ready_late_written_next
connect $written_flop D b0_ready_late_written_next

set written_inv [take_spare inv {u_config_cdc.hold[27]$_DFF_P_}]
connect $written_inv A $late_written_n
connect $written_inv Y b0_ready_late_written
set hold_27_gate [take_spare ao22 {u_config_cdc.hold[27]$_DFF_P_}]
connect $hold_27_gate A1 $load_hold_n
connect $hold_27_gate A2 $hold_27
connect $hold_27_gate B1 $load_hold
connect $hold_27_gate B2 b0_ready_late_written
connect $hold_27_gate Y b0_ready_hold_27_next
connect {u_config_cdc.hold[27]$_DFF_P_} D b0_ready_hold_27_next

# change 2: cap sticky bit in the first spare status flop

# no lane ends a query at the cap
set lanes_01 [take_spare nand2 {g_lane[0].u_lane.cap_q$_DFF_P_}]
connect $lanes_01 A [lindex $cap_n 0]
connect $lanes_01 B [lindex $cap_n 1]
connect $lanes_01 Y b0_cap_lanes_01
set lanes_23 [take_spare nand2 {g_lane[3].u_lane.cap_q$_DFF_P_}]
connect $lanes_23 A [lindex $cap_n 2]
connect $lanes_23 B [lindex $cap_n 3]
connect $lanes_23 Y b0_cap_lanes_23
set none [take_spare nor2 {u_status.spare_low[0]$_DFF_P_}]
connect $none A b0_cap_lanes_01
connect $none B b0_cap_lanes_23
connect $none Y b0_cap_none

# an event in the cycle of a clear wins, as for the other sticky bits
set clear [take_spare nand2 {u_status.spare_low[0]$_DFF_P_}]
connect $clear A $word_26
connect $clear B $captured
connect $clear Y b0_cap_clear_n
set drop [take_spare nand2 {u_status.spare_low[0]$_DFF_P_}]
connect $drop A $sticky
connect $drop B b0_cap_clear_n
connect $drop Y b0_cap_drop
set sticky_next [take_spare aoi21 {u_status.spare_low[0]$_DFF_P_}]
connect $sticky_next A1 b0_cap_none
connect $sticky_next A2 b0_cap_drop
connect $sticky_next B $reset_core
connect $sticky_next Y b0_cap_sticky_next
connect {u_status.spare_low[0]$_DFF_P_} D b0_cap_sticky_next

# fabric side: the waiting clear in a spare flop on clk_fabric, and its copy
set waiting_flop [take_spare flop {u_config_cdc.clears_waiting[1]$_SDFF_PP0_} clk_fabric]
set clear_waiting_n [net_of $waiting_flop QN]

set waiting_inv [take_spare inv $waiting_flop]
connect $waiting_inv A $clear_waiting_n
connect $waiting_inv Y b0_cap_clear_waiting
set kept [take_spare ao22 $waiting_flop]
connect $kept A1 $load_hold_n
connect $kept A2 b0_cap_clear_waiting
connect $kept B1 $hwdata_2
connect $kept B2 $write_status
connect $kept Y b0_cap_clear_kept
set kept_inv [take_spare inv $waiting_flop]
connect $kept_inv A b0_cap_clear_kept
connect $kept_inv Y b0_cap_clear_kept_n
set waiting_next [take_spare nor2 $waiting_flop]
connect $waiting_next A $reset_fabric
connect $waiting_next B b0_cap_clear_kept_n
connect $waiting_next Y b0_cap_clear_waiting_next
connect $waiting_flop D b0_cap_clear_waiting_next

set hold_26_gate [take_spare ao22 {u_config_cdc.hold[26]$_DFF_P_}]
connect $hold_26_gate A1 $load_hold_n
connect $hold_26_gate A2 $hold_26
connect $hold_26_gate B1 $load_hold
connect $hold_26_gate B2 b0_cap_clear_waiting
connect $hold_26_gate Y b0_cap_hold_26_next
connect {u_config_cdc.hold[26]$_DFF_P_} D b0_cap_hold_26_next

# spares stay kept from repair
foreach name $::spares_taken {
  [find_inst $name] setDoNotTouch 1
}

puts "eco: [llength $::spares_taken] spare cells taken, [llength $::edits] pin moves"
foreach edit $::edits {
  puts "eco: $edit"
}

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
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count [detailed_route_num_drvs]
if { $drc_count != 0 } {
  error "eco: $drc_count routing violations left"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
