# power recovery for the routed ECO stage (flow/eco_hold.tcl): cells on paths
# with setup slack beyond ECO_POWER_SETUP_MARGIN (ps) take smaller sizes of the
# same threshold voltage. The trees of nets that never switch in the workload
# keep their cells, since sizing them down saves nothing and costs slew margin
# in shift: the buffers and inverters fanning out from scan_en, from the two
# resets (rst_fabric_n and the core reset register) and the spare cells.

proc eco_tree_cells { net } {
  set cells {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [lsearch -exact $cells $inst] < 0 } {
          lappend cells $inst
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

proc eco_constant_cells { block } {
  set starts {}
  foreach port {scan_en rst_fabric_n} {
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" } {
      error "power ECO: no port $port"
    }
    lappend starts [$bterm getNet]
  }
  set reset_register {}
  foreach inst [$block getInsts] {
    if { [string match u_core_reset.reset_q* [$inst getName]] } {
      lappend reset_register $inst
    }
  }
  if { [llength $reset_register] != 1 } {
    error "power ECO: [llength $reset_register] core reset registers found, one expected"
  }
  foreach iterm [[lindex $reset_register 0] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend starts [$iterm getNet]
    }
  }
  set cells {}
  foreach net $starts {
    set cells [concat $cells [eco_tree_cells $net]]
  }
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# sizes cells down on paths with slack and returns how many were kept out
proc eco_recover_power { block margin } {
  set kept [eco_constant_cells $block]
  foreach inst $kept {
    set_dont_touch [get_cells [$inst getName]]
  }
  repair_timing -recover_power 100 -setup_margin $margin -skip_vt_swap -verbose
  foreach inst $kept {
    unset_dont_touch [get_cells [$inst getName]]
  }
  return [llength $kept]
}
