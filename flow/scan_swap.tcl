set db [ord::get_db]
set block [ord::get_db_block]
unset_dont_touch [all_registers -cells]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  error "scan swap: port scan_en drives no net"
}

# tie for the scan inputs
# the scan inputs stay tied low until the chains are stitched after global
# placement. one tie cell per flop is made below, so that no tie net spans the die.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie_net [odb::dbNet_create $block scan_input_low]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# swap
# every ASAP7 scan flop has only QN, so a flop with Q gets an inverter on its
# output. the library has no scan flop with an asynchronous set or reset.
set inverter_master [$db findMaster [regsub {^TIELOx1} $tie_cell INVx1]]
set swapped [dict create]
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFF* $master_name] } {
    continue
  }
  if { ![regexp {^DFF([HL])Q(N?)(x\d+)_(ASAP7_75t_\w+)$} $master_name -> edge inverting size suffix] } {
    error "scan swap: $master_name ([$inst getName]) has no scan flop to replace it"
  }
  set scan_master [$db findMaster SDF$edge${size}_$suffix]
  if { $scan_master eq "NULL" } {
    error "scan swap: no SDF$edge${size}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach {pin net} $connections {
    if { $pin eq "Q" } {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$scan_inst findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  dict incr swapped [$scan_master getName]
}

if { [dict size $swapped] == 0 } {
  error "scan swap: the netlist has no flops"
}
dict for {master count} $swapped {
  puts "scan swap: $count $master"
}
puts "scan swap: $inverted flops with Q got an inverter"

# constraints
# a replaced flop loses the exceptions that named it, so the constraints are
# read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout $tie_library/$tie_cell/$tie_pin
