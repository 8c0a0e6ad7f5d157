# tclsh tools/unit_cells.tcl HIERARCHY.v TOP UNIT_MAP
# Counts the standard cells of a hierarchical netlist of gatesyn by unit. UNIT_MAP pairs modules with units; a cell
# belongs to the unit of its nearest enclosing mapped module, else to the top. Macros are left out of the counts.
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh unit_cells.tcl HIERARCHY.v TOP UNIT_MAP"
    exit 2
}
lassign $argv netlist top unit_map

# module bodies: library cells counted, module instances listed
set modules [dict create]
set bodies [dict create]
set channel [open $netlist]
set name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
        dict set modules $name [dict create cells 0 children {}]
        dict set bodies $name {}
    } elseif {[regexp {^endmodule} $line]} {
        set name ""
    } elseif {$name ne "" && [regexp {^\s+\\?(\S+)\s+\S+\s*\($} $line -> master]} {
        dict lappend bodies $name $master
    }
}
close $channel
dict for {name masters} $bodies {
    foreach master $masters {
        if {[dict exists $modules $master]} {
            dict with modules $name { lappend children $master }
        } elseif {[string match sky130_fd_sc_hd__* $master]} {
            dict with modules $name { incr cells }
        }
    }
}
if {![dict exists $modules $top]} { error "unit_cells.tcl: no module $top in $netlist" }

# gatesyn writes variants of a module as NAME$N or NAME__HASH
proc module_base {name} { regsub {(\$[0-9]+|__[0-9a-f]+)$} $name {} }

proc count {name unit} {
    global modules unit_map totals instances
    set base [module_base $name]
    if {[dict exists $unit_map $base]} {
        set unit [dict get $unit_map $base]
        dict incr instances $unit
    }
    dict incr totals $unit [dict get $modules $name cells]
    foreach child [dict get $modules $name children] { count $child $unit }
}
set totals [dict create]
set instances [dict create]
count $top top

set sum 0
puts [format "%-20s %9s %9s" unit instances cells]
dict for {unit cells} $totals {
    set places [expr {[dict exists $instances $unit] ? [dict get $instances $unit] : 1}]
    puts [format "%-20s %9d %9d" $unit $places $cells]
    incr sum $cells
}
puts [format "%-20s %9s %9d" total "" $sum]
