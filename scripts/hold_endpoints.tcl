# worst hold endpoints of one mode at the fast corner, one endpoint each, by class
# run by sta with HOLD_NETLIST, HOLD_SPEF, HOLD_SDC, HOLD_COUNT and FLOW_HOME set
foreach name {HOLD_NETLIST HOLD_SPEF HOLD_SDC HOLD_COUNT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    puts "FAIL hold endpoints: $name is not set"
    exit 1
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    # the kit's first release of each library, as sign-off reads them
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*]]
    if { [llength $files] == 0 } {
      puts "FAIL hold endpoints: no fast-corner library for $family $vt"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(HOLD_NETLIST)
link_design nse_engine
read_spef $::env(HOLD_SPEF)

# port delays count from the mean clock arrival at the port registers, as in
# the flow once the tree is built
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# class of a path by its ends
proc path_class { path } {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  if { ![string match */* $start] || ![string match */* $end] } {
    return port
  }
  if { $start_clock ne $end_clock } {
    return crossing
  }
  if { [string match *u_macro/* $start] || [string match *u_macro/* $end] } {
    return sram
  }
  if { [string match */SI $end] } {
    return scan_shift
  }
  return functional
}

# the worst endpoints overall, one path each
set paths [find_timing_paths -path_delay min -group_path_count $::env(HOLD_COUNT) -endpoint_path_count 1 -sort_by_slack]
set index 0
foreach path $paths {
  incr index
  puts [format "HOLD %2d %6.1f ps %-10s %s -> %s" $index [get_property $path slack] \
    [path_class $path] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if { $index == 0 } {
  puts "FAIL hold endpoints: no path found"
  exit 1
}

# the worst path of each class, printed before the next search, which
# reuses the paths of the last one
proc worst_of { name args } {
  set found [find_timing_paths -path_delay min -sort_by_slack {*}$args]
  if { [llength $found] == 0 } {
    puts "CLASS $name: no path"
    return
  }
  set path [lindex $found 0]
  puts [format "CLASS %-9s %6.1f ps %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set macro_pins [get_pins *u_macro/*]
worst_of port_in -from [all_inputs -no_clocks]
worst_of port_out -to [all_outputs]
worst_of sram_in -to $macro_pins
worst_of sram_out -from $macro_pins
