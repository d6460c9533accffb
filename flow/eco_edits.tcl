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
