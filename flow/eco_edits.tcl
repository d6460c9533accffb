# pin edits of the metal-only changes, shared by their change scripts

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# the net on a pin, by name
proc net_of { inst_name pin } {
  set net [[find_iterm $inst_name $pin] getNet]
  if { $net eq "NULL" } {
    error "eco: $inst_name/$pin is on no net"
  }
  return [$net getName]
}

# nets whose pins change lose their wires and are routed again
set ::touched [dict create]

# moves one pin to a net, which is made if it does not exist
proc connect { inst_name pin net_name } {
  set block [ord::get_db_block]
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  dict set ::touched $net_name 1
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend ::edits "$inst_name/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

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

proc center { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest free spare of a kind (nand2, ao22, flop, ...) to an instance or
# a port; a flop must also sit on a leaf of the given clock
proc take_spare { kind anchor_name { clock "" } } {
  set port [[ord::get_db_block] findBTerm $anchor_name]
  if { $port ne "NULL" } {
    lassign [center $port] x y
  } else {
    lassign [center [find_inst $anchor_name]] x y
  }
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
