# tclsh tools/unit_cells.tcl LABEL=CELLS.txt ..
# Standard cells of each unit under the top, from gatesyn's cell usage of a netlist that keeps
# every module, one column per netlist. Macros are counted on a row of their own.

proc value_of {table unit label default} {
    if {[dict exists $table $unit $label]} { return [dict get $table $unit $label] }
    return $default
}

proc base_name {module} {
    regsub {\$.*$} $module {} module
    regsub {__[0-9a-f]+$} $module {} module
    return $module
}

proc read_usage {path} {
    set channel [open $path]
    set module ""
    set usage {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^=== (.+) ===$} $line -> name]} {
            set module [expr {$name eq "design hierarchy" ? "" : $name}]
            if {$module ne ""} { dict set usage $module {} }
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count name] && $name ni {cells ports submodules}} {
            dict lappend usage $module [list $name $count]
        }
    }
    close $channel
    if {![dict size $usage]} { error "$path: no cell usage found" }
    return $usage
}

# {cells macros} of one module with everything below it
proc leaf_count {usage module} {
    set cells 0
    set macros 0
    foreach entry [dict get $usage $module] {
        lassign $entry name count
        if {[dict exists $usage $name]} {
            lassign [leaf_count $usage $name] below_cells below_macros
            incr cells [expr {$count * $below_cells}]
            incr macros [expr {$count * $below_macros}]
        } elseif {[string match fake* $name]} {
            incr macros $count
        } else {
            incr cells $count
        }
    }
    return [list $cells $macros]
}

# adds the cells of each entry of a module to the row of its unit; with a parent, the rows are
# the parent's parts, the parent's own gates counting as "(own)"
proc add_entries {usage module multiplier label parent} {
    upvar table table
    foreach entry [dict get $usage $module] {
        lassign $entry name count
        set count [expr {$count * $multiplier}]
        if {[dict exists $usage $name]} {
            lassign [leaf_count $usage $name] cells macros
            set row [base_name $name]
            if {$parent eq ""} {
                add_entries $usage $name $count $label $row
            }
        } elseif {[string match fake* $name]} {
            set row "(own)"
            set cells 0
            set macros 1
        } else {
            set row "(own)"
            set cells 1
            set macros 0
        }
        if {$parent ne ""} {
            set row "$parent $row"
        } elseif {$row eq "(own)"} {
            set row "(top)"
        }
        dict set table $row $label [expr {[value_of $table $row $label 0] + $count * $cells}]
        if {$parent eq ""} {
            dict set table macros $label [expr {[value_of $table macros $label 0] + $count * $macros}]
            dict set table total $label [expr {[value_of $table total $label 0] + $count * $cells}]
        }
    }
}

set labels {}
set table {}
foreach argument $argv {
    lassign [split $argument =] label path
    lappend labels $label
    set usage [read_usage $path]
    if {![dict exists $usage nse_engine]} { error "$path: no module nse_engine" }
    add_entries $usage nse_engine 1 $label ""
}

puts [format "%-32s %s" unit [join [lmap label $labels { format %10s $label }] ""]]
set parents {}
foreach row [dict keys $table] {
    if {[llength $row] > 1 && [lindex $row 1] ne "(own)"} { lappend parents [lindex $row 0] }
}
foreach row [lsort [dict keys $table]] {
    if {$row in {macros total}} continue
    if {[llength $row] > 1 && [lindex $row 0] ni $parents} continue
    set name [expr {[llength $row] > 1 ? "  [lindex $row 1]" : $row}]
    puts [format "%-32s %s" $name [join [lmap label $labels { format %10d [value_of $table $row $label 0] }] ""]]
}
foreach row {total macros} {
    puts [format "%-32s %s" $row [join [lmap label $labels { format %10d [value_of $table $row $label 0] }] ""]]
}
