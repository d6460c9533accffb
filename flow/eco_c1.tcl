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

# a spare is free while every logic input sits on its group's tie-low net
proc spare_free { inst } {
  set name [$inst getName]
  if { $name in $::spares_taken || ![regexp {^(spare_\d+)_} $name -> group] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || $pin in {CLK SE SI} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getName] ne "${group}_low" } {
      return 0
    }
  }
  return 1
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest free spare of a kind (nand2, ao22, flop, ...) to an instance;
# a flop must also sit on a leaf of the given clock
proc take_spare { kind anchor_name { clock "" } } {
  lassign [center [find_inst $anchor_name]] x y
  set best {}
  set best_distance {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match "spare_*_${kind}_*" $name] || [string match *_scan $name] || ![spare_free $inst] } {
      continue
    }
    if { $clock ne "" && ![string match "*_$clock" [[[$inst findITerm CLK] getNet] getName]] } {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if { $best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < $best) } {
      set best $name
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "eco: no free spare $kind near $anchor_name"
  }
  [find_inst $best] setDoNotTouch 0
  lappend ::spares_taken $best
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: %-18s for %-40s %6.1f um" $best $anchor_name [expr {double($best_distance) / $dbu}]]
  return $best
}

# nets of C0 that the change reads, each by a pin of C0's netlist
set write_config [net_of _079166_ Y]
set write_config_n [net_of _079167_ Y]
set reset_fabric [net_of rebuffer18946 Y]
set load_hold [net_of _074447_ Y]
set hold_23_kept [net_of _090851_ Y]
set config_address [net_of rebuffer20972 Y]
set read_other [net_of remap21336 Y]
set read_23 [net_of _113624_ Y]
set ready_next [net_of _115025_ Y]
set copy [net_of _074057_ Y]
set copy_n [net_of {u_config_cdc.word[23]$_DFF_P_} QN]
set drained [net_of _101172_ Y]
set reset_core [net_of rebuffer19043 Y]
set held_q [net_of _078911_ Y]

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
set buffer [take_spare buf input15153]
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
