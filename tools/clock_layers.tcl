# clock leaves on the clock layers
# the router holds its clock layer range only on clock nets that reach no
# register or macro clock pin, so the nets that do get the same range here.
# the ways into the pins still drop to the pins' own layers.
set leaf_nets {}
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      lappend leaf_nets [$net getName]
      break
    }
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $leaf_nets]
puts "clock layers: [llength $leaf_nets] nets that reach clock pins kept to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
