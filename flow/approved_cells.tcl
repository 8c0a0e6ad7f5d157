# The fab's yield learning on its high-volume line gave an approved cell list for sky130hd (statement of work,
# section 3, Technology change). This script applies it to the installed Liberty at build time and writes the
# removed cells with their class, for synthesis, placement, clock tree synthesis and repair alike.
#
#   tclsh flow/approved_cells.tcl OUT_DIR LIBERTY...

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh approved_cells.tcl OUT_DIR LIBERTY..."
    exit 2
}
set out_dir [lindex $argv 0]
set liberty_files [lrange $argv 1 end]
set prefix sky130_fd_sc_hd__

# read cells, pins and groups
proc read_liberty_cells {file} {
    global prefix
    set channel [open $file r]
    set depth 0
    set cell ""
    set group ""
    set cells [dict create]
    while {[gets $channel line] >= 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell [string range $name [string length $prefix] end]
            dict set cells $cell [dict create inputs {} outputs {} latch 0 ff 0 gate 0 test 0 edge rise]
        } elseif {$cell ne "" && $depth == 2} {
            if {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
                set group [list pin $pin]
            } elseif {[regexp {^\s*(latch|ff|test_cell)\s*\(} $line -> kind]} {
                set group $kind
                dict set cells $cell [string map {test_cell test} $kind] 1
            } elseif {[regexp {clock_gating_integrated_cell} $line]} {
                dict set cells $cell gate 1
            }
        } elseif {$cell ne "" && $depth == 3} {
            if {[lindex $group 0] eq "pin" && [regexp {^\s*direction\s*:\s*"?(input|output)"?} $line -> direction]} {
                set pins [dict get $cells $cell ${direction}s]
                lappend pins [lindex $group 1]
                dict set cells $cell ${direction}s $pins
            } elseif {$group eq "ff" && [regexp {^\s*clocked_on\s*:\s*"\s*!} $line]} {
                dict set cells $cell edge fall
            }
        }
        incr depth [expr {[string length $line] - [string length [string map {\{ {}} $line]]}]
        incr depth [expr {[string length [string map {\} {}} $line]] - [string length $line]}]
        if {$depth < 3} { set group "" }
        if {$depth < 2} { set cell "" }
    }
    close $channel
    if {$depth != 0} { error "$file: unbalanced braces" }
    return $cells
}

set cells [dict create]
foreach file $liberty_files {
    set found [read_liberty_cells $file]
    if {[dict size $found] == 0} { error "$file: no $prefix cells" }
    if {[dict size $cells] && [lsort [dict keys $found]] ne [lsort [dict keys $cells]]} {
        error "$file: cell names differ from [lindex $liberty_files 0]"
    }
    set cells [dict merge $cells $found]
}

# approved-list classes, in the order of the statement of work
proc removal_class {cell info} {
    set base [regsub {_[0-9]+$} $cell {}]
    set drive [regsub {^.*_} $cell {}]
    if {$drive in {0 16}} { return drive }
    if {[regexp {^[ao][0-9][0-9b]*(o|oi|a|ai)$} $base]} {
        set inverted [lsearch -all -regexp [dict get $info inputs] {_N$}]
        if {[llength [dict get $info inputs]] > 3 || [llength $inverted]} { return complex }
    }
    if {[dict get $info latch] && ![dict get $info gate]} { return latch }
    if {[string match *dly* $base] && $base ni {dlygate4sd1 dlygate4sd2 dlygate4sd3}} { return delay }
    if {[string match lpflow_* $base] || [string match probe* $base]} { return kit }
    return ""
}

# Synthesis maps to plain flops only: dfxtp, dfrtp and dfstp, whose twins sdfxtp, sdfrtp and sdfstp the scan swap
# takes pin for pin. The rest stay out of synthesis: scan flops are placed by the swap alone, the twins of enable
# flops (sedfxtp) put a second mux on the data path, the swap does not map a QN output, and a falling-edge flop
# would need a lockup latch in its chain.
proc synthesis_class {cell info} {
    set base [regsub {_[0-9]+$} $cell {}]
    if {![dict get $info ff] || $base in {dfxtp dfrtp dfstp}} { return "" }
    if {[dict get $info test]} { return scan }
    if {"DE" in [dict get $info inputs]} { return enable }
    if {[dict get $info edge] eq "fall"} { return falling_edge }
    if {[llength [dict get $info outputs]] > 1} { return complement }
    return unmapped
}

set removed {}
set synthesis {}
set clock_tree {}
set clock_gates {}
foreach cell [lsort [dict keys $cells]] {
    set info [dict get $cells $cell]
    set class [removal_class $cell $info]
    if {$class ne ""} {
        lappend removed $cell $class
        continue
    }
    set class [synthesis_class $cell $info]
    if {$class ne ""} { lappend synthesis $cell $class }
    if {[regexp {^clk(buf|inv)_[1248]$} $cell]} { lappend clock_tree $cell }
    if {[dict get $info gate]} { lappend clock_gates $cell }
}

# every class must have found cells, or the Liberty is not the one this list was written for
foreach class {drive complex latch delay kit} {
    if {$class ni [dict values $removed]} { error "no cell of class $class" }
}
if {[llength $clock_tree] != 8} { error "expected clkbuf_1..8 and clkinv_1..8, found: $clock_tree" }
if {[lsort $clock_gates] ne [lsort {dlclkp_1 dlclkp_2 dlclkp_4 sdlclkp_1 sdlclkp_2 sdlclkp_4}]} {
    error "clock gates differ from dlclkp and sdlclkp: $clock_gates"
}
foreach cell {a21oi_1 o21ai_1 a21o_1 o21a_1 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 dfxtp_1 sdfxtp_1} {
    if {![dict exists $cells $cell] || [dict exists $removed $cell]} { error "$cell must stay approved" }
}

# outputs
file mkdir $out_dir
proc write_list {file pairs} {
    global prefix
    set channel [open $file w]
    foreach {cell class} $pairs { puts $channel [format "%-40s %s" $prefix$cell $class] }
    close $channel
}
write_list [file join $out_dir dont_use.txt] $removed
write_list [file join $out_dir dont_use_synthesis.txt] $synthesis

proc full_names {cells} {
    global prefix
    lmap cell $cells { string cat $prefix $cell }
}
set channel [open [file join $out_dir cells.tcl] w]
puts $channel "set dont_use_cells {[full_names [dict keys $removed]]}"
puts $channel "set dont_use_synthesis_cells {[full_names [dict keys $synthesis]]}"
puts $channel "set clock_tree_cells {[full_names $clock_tree]}"
puts $channel "set clock_gate_cells {[full_names $clock_gates]}"
close $channel

set counts [dict create]
foreach {cell class} $removed { dict incr counts $class }
puts "approved list: [dict size $cells] cells read, [dict size $removed] removed"
dict for {class count} $counts { puts [format "  %-10s %3d" $class $count] }
puts "synthesis only: [dict size $synthesis] flops barred"
puts "clock tree: $clock_tree"
