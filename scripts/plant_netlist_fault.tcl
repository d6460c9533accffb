lassign $argv kind input output listing
if { $output eq "" } {
  puts "plant: usage tclsh plant_netlist_fault.tcl scan_cut|ready_unknown|spare_overuse|spare_overuse_c1|threshold_one|hold_ungated INPUT OUTPUT ?LISTING?"
  exit 1
}

set file [open $input]
set lines [split [read $file] \n]
close $file

# the lines of one cell instance, from its header to the closing parenthesis
proc find_instance { lines pattern } {
  set index 0
  foreach line $lines {
    if { [regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(} $line -> cell name] && [regexp $pattern $name] } {
      set last $index
      while { [string first ");" [lindex $lines $last]] < 0 } {
        incr last
      }
      return [list $index $last $name]
    }
    incr index
  }
  puts "plant: no instance matches $pattern in $input"
  exit 1
}

proc connect_pin { lines first last pin net } {
  for { set i $first } { $i <= $last } { incr i } {
    set line [lindex $lines $i]
    if { [regexp -indices "\\.$pin\\((\[^()\]*)\\)" $line -> connection] } {
      set line [string replace $line [lindex $connection 0] [lindex $connection 1] $net]
      return [lreplace $lines $i $i $line]
    }
  }
  puts "plant: no pin $pin on lines [expr {$first + 1}] to [expr {$last + 1}]"
  exit 1
}

switch $kind {
  scan_cut {
    # the scan input of the middle flop of chain 3 tied low
    set chain_file [open $listing]
    set flops {}
    gets $chain_file
    while { [gets $chain_file line] >= 0 } {
      lassign [split $line \t] chain position element_kind name
      if { $chain == 3 && $element_kind eq "flop" } {
        lappend flops [string map {\\ {}} $name]
      }
    }
    close $chain_file
    if { [llength $flops] == 0 } {
      puts "plant: chain 3 has no flop in $listing"
      exit 1
    }
    set name [lindex $flops [expr {[llength $flops] / 2}]]
    lassign [find_instance $lines "^[string map {\[ \\\[ \] \\\] . \\. \$ \\\$} $name]\$"] first last
    set lines [connect_pin $lines $first $last SI "1'b0"]
    puts "plant: scan input of $name tied low"
  }
  ready_unknown {
    # the query_ready flop fed from its own output, as if its reset were lost
    lassign [find_instance $lines {^u_dispatch\.query_ready\$}] first last name
    set statement [join [lrange $lines $first $last] " "]
    if { ![regexp {\.QN\(([^()]*)\)} $statement -> output_net] } {
      puts "plant: $name has no QN connection"
      exit 1
    }
    set lines [connect_pin $lines $first $last D $output_net]
    puts "plant: $name fed from its own output"
  }
  spare_overuse {
    # nineteen more free spare inverters taken by the cap change, 31 in all
    set taken 0
    set index 0
    foreach line $lines {
      if { $taken < 19 && [regexp {^(\s*INVx1_ASAP7_75t_\w+ spare_\d+_inv_\d+ )\(\.A\(spare_\d+_low\)\);$} $line -> head] } {
        set lines [lreplace $lines $index $index "${head}(.A(b0_cap_none), .Y(b0_cap_extra_$taken));"]
        incr taken
      }
      incr index
    }
    if { $taken < 19 } {
      puts "plant: only $taken free spare inverters in $input"
      exit 1
    }
    puts "plant: $taken free spare inverters given to the cap change"
  }
  spare_overuse_c1 {
    # twenty-eight more free spare inverters taken by C1's HELD change, 31 in all
    set taken 0
    set index 0
    foreach line $lines {
      if { $taken < 28 && [regexp {^(\s*INVx1_ASAP7_75t_\w+ spare_\d+_inv_\d+ )\(\.A\(spare_\d+_low\)\);$} $line -> head] } {
        set lines [lreplace $lines $index $index "${head}(.A(c1_held_empty_n), .Y(c1_held_extra_$taken));"]
        incr taken
      }
      incr index
    }
    if { $taken < 28 } {
      puts "plant: only $taken free spare inverters in $input"
      exit 1
    }
    puts "plant: $taken free spare inverters given to the HELD change"
  }
  hold_ungated {
    # query_ready's flop back on C0's next-state net, past the hold's gate
    lassign [find_instance $lines {^u_dispatch\.query_ready\$}] first last name
    regexp {\.D\(([^()]*)\)} [join [lrange $lines $first $last] " "] -> gated
    if { $gated ne "c1_hold_query_ready_next" } {
      puts "plant: $name is fed from $gated, not from the hold's gate"
      exit 1
    }
    set index 0
    set ungated ""
    foreach line $lines {
      if { [regexp {^\s*AO22\w+ (spare_\d+_ao22_\d+) \(} $line -> gate_name] } {
        set gate_last $index
        while { [string first ");" [lindex $lines $gate_last]] < 0 } {
          incr gate_last
        }
        set statement [join [lrange $lines $index $gate_last] " "]
        if { [string first ".Y(c1_hold_query_ready_next)" $statement] >= 0 } {
          regexp {\.A1\(([^()]*)\)} $statement -> ungated
          break
        }
      }
      incr index
    }
    if { $ungated eq "" } {
      puts "plant: no spare gate drives c1_hold_query_ready_next in $input"
      exit 1
    }
    set lines [connect_pin $lines $first $last D $ungated]
    puts "plant: $name fed from $ungated past $gate_name"
  }
  threshold_one {
    # the threshold's two low bits back on their A0 tie cells
    lassign [find_instance $lines {^u_dispatch\.threshold\[0\]\$}] first_0 last_0 name_0
    lassign [find_instance $lines {^u_dispatch\.threshold\[1\]\$}] first_1 last_1 name_1
    regexp {\.D\(([^()]*)\)} [join [lrange $lines $first_0 $last_0] " "] -> net_0
    regexp {\.D\(([^()]*)\)} [join [lrange $lines $first_1 $last_1] " "] -> net_1
    set lines [connect_pin $lines $first_0 $last_0 D $net_1]
    set lines [connect_pin $lines $first_1 $last_1 D $net_0]
    puts "plant: $name_0 and $name_1 swap their D nets"
  }
  default {
    puts "plant: no fault of kind $kind"
    exit 1
  }
}

set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
