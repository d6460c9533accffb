# sram clock pins
# the tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that they talk to. their clock pins are taken off
# here and hung on leaves of the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "sram clock pins: [llength $::sram_clock_pins] taken off their clock nets"
