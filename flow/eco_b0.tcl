# revision B0 as a metal-only change of A0's routed database
# every edit moves an instance pin from one net to another. spare gates and
# flops take their inputs off their group's tie-low net, and the nets that the
# spares drive are named after the change that they belong to (b0_ready_*,
# b0_cap_*), which the spare count reads back from the netlist. instance names
# are those of A0's frozen netlist, and any that is missing stops the script.

source $::env(SCRIPTS_DIR)/load.tcl
load_design a0_final.odb a0_final.sdc

source [file join [file dirname [info script]] eco_edits.tcl]

# a spare is taken only while its logic inputs still sit on its group's tie-low net
proc take_spare { inst_name } {
  set inst [find_inst $inst_name]
  if { ![regexp {^(spare_\d+)_} $inst_name -> group] } {
    error "eco: $inst_name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $pin in {CLK SE SI} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne "${group}_low" } {
      error "eco: spare $inst_name is already in use"
    }
  }
  $inst setDoNotTouch 0
  lappend ::spares_taken $inst_name
}

set ::edits {}
set ::spares_taken {}

global_route -start_incremental

# change 1: query_ready threshold 2, and late acceptance

# threshold register: bits 0 and 1 swap their tie cells
set tie_high [net_of {u_dispatch.threshold[0]$_DFF_P_} D]
set tie_low [net_of {u_dispatch.threshold[1]$_DFF_P_} D]
connect {u_dispatch.threshold[0]$_DFF_P_} D $tie_low
connect {u_dispatch.threshold[1]$_DFF_P_} D $tie_high

# core signals of the dispatch
set seen_n [net_of {u_dispatch.query_ready_seen$_DFF_P_} QN]
set ready [net_of _111227_ C]
set loading [net_of {u_snapshot_cdc.hold[5]$_DFF_P_} D]
set not_received [net_of {u_config_cdc.received$_DFFE_PP_} QN]
set word_22_next [net_of {u_config_cdc.word[22]$_DFF_P_} D]
set busy_none [net_of _096416_ A1]

foreach spare {spare_14_flop_0 spare_14_flop_1 spare_13_inv_0 spare_13_inv_1 spare_13_inv_2
    spare_13_inv_3 spare_13_nor2_1 spare_13_ao22_0 spare_13_ao22_1 spare_13_ao22_2 spare_13_oai21_0} {
  take_spare $spare
}

# query_ready_late (flop 0) and late_accept (flop 1) of group 14
set late_seen_n [net_of spare_14_flop_0 QN]
set late_n [net_of spare_14_flop_1 QN]

connect spare_13_inv_0 A $seen_n
connect spare_13_inv_0 Y b0_ready_seen
connect spare_14_flop_0 D b0_ready_seen

connect spare_13_inv_1 A $late_n
connect spare_13_inv_1 Y b0_ready_late_accept

# late_accept takes configuration bit 22, as the word takes it at the same
# edge, while the dispatch is loading and up to the first configuration copy
# since the core reset
connect spare_13_nor2_1 A $loading
connect spare_13_nor2_1 B $not_received
connect spare_13_nor2_1 Y b0_ready_rule_held
connect spare_13_inv_2 A b0_ready_rule_held
connect spare_13_inv_2 Y b0_ready_rule_open
connect spare_13_ao22_0 A1 b0_ready_rule_open
connect spare_13_ao22_0 A2 $word_22_next
connect spare_13_ao22_0 B1 b0_ready_rule_held
connect spare_13_ao22_0 B2 b0_ready_late_accept
connect spare_13_ao22_0 Y b0_ready_late_next
connect spare_14_flop_1 D b0_ready_late_next

# the ready that the source sampled, into the transfer of this cycle
connect spare_13_ao22_1 A1 b0_ready_late_accept
connect spare_13_ao22_1 A2 b0_ready_seen
connect spare_13_ao22_1 B1 $late_n
connect spare_13_ao22_1 B2 $ready
connect spare_13_ao22_1 Y b0_ready_sampled
connect _111227_ C b0_ready_sampled

# the same one cycle later, inverted, into the acceptance of the registered query
connect spare_13_ao22_2 A1 b0_ready_late_accept
connect spare_13_ao22_2 A2 $late_seen_n
connect spare_13_ao22_2 B1 $late_n
connect spare_13_ao22_2 B2 $seen_n
connect spare_13_ao22_2 Y b0_ready_sampled_seen_n
connect _096847_ A b0_ready_sampled_seen_n

# draining also waits for a late transfer
connect spare_13_oai21_0 A1 $late_n
connect spare_13_oai21_0 A2 $late_seen_n
connect spare_13_oai21_0 B $busy_none
connect spare_13_oai21_0 Y b0_ready_drain_blocked
connect spare_13_inv_3 A b0_ready_drain_blocked
connect spare_13_inv_3 Y b0_ready_drained
connect _096416_ A1 b0_ready_drained

# fabric side: CONFIG bit 22 in flop 0 of group 12, its read-back and its copy
set write_config [net_of _082602_ Y]
set write_config_n [net_of rebuffer17782 Y]
set reset_fabric [net_of _081787_ Y]
set load_hold [net_of _082867_ Y]
set load_hold_n [net_of _082868_ Y]
set hold_22 [net_of _083463_ Y]
set config_read_n [net_of remap21573 Y]
set read_22_n [net_of _094434_ Y]

foreach spare {spare_12_flop_0 spare_20_buf_0 spare_16_inv_0 spare_16_inv_1 spare_16_ao22_0
    spare_16_ao22_1 spare_16_nor2_0 spare_12_oai21_0} {
  take_spare $spare
}
set late_select_n [net_of spare_12_flop_0 QN]

# ahb_hwdata[22] had no load in A0; a spare buffer near its pin takes it
connect spare_20_buf_0 A {ahb_hwdata[22]}
connect spare_20_buf_0 Y b0_ready_hwdata_22

connect spare_16_inv_0 A $late_select_n
connect spare_16_inv_0 Y b0_ready_late_select
connect spare_16_ao22_0 A1 $write_config
connect spare_16_ao22_0 A2 b0_ready_hwdata_22
connect spare_16_ao22_0 B1 $write_config_n
connect spare_16_ao22_0 B2 b0_ready_late_select
connect spare_16_ao22_0 Y b0_ready_config_22
connect spare_16_inv_1 A b0_ready_config_22
connect spare_16_inv_1 Y b0_ready_config_22_n
connect spare_16_nor2_0 A $reset_fabric
connect spare_16_nor2_0 B b0_ready_config_22_n
connect spare_16_nor2_0 Y b0_ready_late_select_next
connect spare_12_flop_0 D b0_ready_late_select_next

connect spare_16_ao22_1 A1 $load_hold_n
connect spare_16_ao22_1 A2 $hold_22
connect spare_16_ao22_1 B1 $load_hold
connect spare_16_ao22_1 B2 b0_ready_late_select
connect spare_16_ao22_1 Y b0_ready_hold_22_next
connect {u_config_cdc.hold[22]$_DFF_P_} D b0_ready_hold_22_next

# read data bit 22 gains the CONFIG term of the other bits
connect spare_12_oai21_0 A1 $config_read_n
connect spare_12_oai21_0 A2 b0_ready_config_22_n
connect spare_12_oai21_0 B $read_22_n
connect spare_12_oai21_0 Y b0_ready_read_22_next
connect {u_regport.ahb_hrdata[22]$_SDFFE_PP0P_} D b0_ready_read_22_next

# change 2: cap sticky bit in the first spare status flop

set cap_n {}
foreach lane {0 1 2 3} {
  lappend cap_n [net_of "g_lane\[$lane\].u_lane.cap_q\$_DFF_P_" QN]
}
set word_26 [net_of _083435_ Y]
set captured [net_of _084713_ Y]
set sticky [net_of _082290_ Y]
set reset_core [net_of _096674_ C]

foreach spare {spare_13_nand2_0 spare_13_nand2_1 spare_13_nand2_2 spare_13_nand2_3 spare_13_nor2_0
    spare_13_aoi21_0 spare_12_flop_1 spare_16_inv_2 spare_16_inv_3 spare_16_ao22_2 spare_16_ao22_3
    spare_16_nor2_1} {
  take_spare $spare
}

# no lane ends a query at the cap
connect spare_13_nand2_0 A [lindex $cap_n 0]
connect spare_13_nand2_0 B [lindex $cap_n 1]
connect spare_13_nand2_0 Y b0_cap_lanes_01
connect spare_13_nand2_1 A [lindex $cap_n 2]
connect spare_13_nand2_1 B [lindex $cap_n 3]
connect spare_13_nand2_1 Y b0_cap_lanes_23
connect spare_13_nor2_0 A b0_cap_lanes_01
connect spare_13_nor2_0 B b0_cap_lanes_23
connect spare_13_nor2_0 Y b0_cap_none

# an event in the cycle of a clear wins, as for the other sticky bits
connect spare_13_nand2_2 A $word_26
connect spare_13_nand2_2 B $captured
connect spare_13_nand2_2 Y b0_cap_clear_n
connect spare_13_nand2_3 A $sticky
connect spare_13_nand2_3 B b0_cap_clear_n
connect spare_13_nand2_3 Y b0_cap_drop
connect spare_13_aoi21_0 A1 b0_cap_none
connect spare_13_aoi21_0 A2 b0_cap_drop
connect spare_13_aoi21_0 B $reset_core
connect spare_13_aoi21_0 Y b0_cap_sticky_next
connect {u_status.spare_low[0]$_DFF_P_} D b0_cap_sticky_next

# fabric side: the waiting clear in flop 1 of group 12, and its copy
set write_status [net_of _096410_ Y]
set hwdata_2 [net_of input15149 Y]
set hold_26 [net_of _083467_ Y]
set clear_waiting_n [net_of spare_12_flop_1 QN]

connect spare_16_inv_2 A $clear_waiting_n
connect spare_16_inv_2 Y b0_cap_clear_waiting
connect spare_16_ao22_2 A1 $load_hold_n
connect spare_16_ao22_2 A2 b0_cap_clear_waiting
connect spare_16_ao22_2 B1 $hwdata_2
connect spare_16_ao22_2 B2 $write_status
connect spare_16_ao22_2 Y b0_cap_clear_kept
connect spare_16_inv_3 A b0_cap_clear_kept
connect spare_16_inv_3 Y b0_cap_clear_kept_n
connect spare_16_nor2_1 A $reset_fabric
connect spare_16_nor2_1 B b0_cap_clear_kept_n
connect spare_16_nor2_1 Y b0_cap_clear_waiting_next
connect spare_12_flop_1 D b0_cap_clear_waiting_next

connect spare_16_ao22_3 A1 $load_hold_n
connect spare_16_ao22_3 A2 $hold_26
connect spare_16_ao22_3 B1 $load_hold
connect spare_16_ao22_3 B2 b0_cap_clear_waiting
connect spare_16_ao22_3 Y b0_cap_hold_26_next
connect {u_config_cdc.hold[26]$_DFF_P_} D b0_cap_hold_26_next

# spares stay kept from repair
foreach name $::spares_taken {
  [find_inst $name] setDoNotTouch 1
}

# edits
puts "eco: [llength $::spares_taken] spare cells taken, [llength $::edits] pin moves"
foreach edit $::edits {
  puts "eco: $edit"
}

# routing of the touched nets
set block [ord::get_db_block]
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
