# Approved-list check of a netlist or layout: no removed cell anywhere, and nothing on the clock network but the
# clock tree's buffers and inverters and the clock gates.
#
#   CELLS=build/martin_ble/cells/cells.tcl LEFS="tech.lef cells.lef macros.lef" DESIGN=file.def|file.v \
#   openroad -exit -no_splash flow/check_cells.tcl

foreach name {CELLS LEFS DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "check_cells: $name is not set"
        exit 2
    }
}
source $::env(CELLS)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "martin_ble"}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk_core clk_reg"}]

suppress_message ORD 2011
foreach file $::env(LEFS) { read_lef $file }
if {[file extension $::env(DESIGN)] eq ".def"} {
    read_def $::env(DESIGN)
} else {
    read_verilog $::env(DESIGN)
    link_design $top
}
set block [ord::get_db_block]
set instances [$block getInsts]
if {[llength $instances] == 0} {
    puts stderr "check_cells: $::env(DESIGN) holds no instance"
    exit 2
}

set faults 0
proc fault {text} {
    global faults
    incr faults
    if {$faults <= 50} { puts "FAULT: $text" }
}

# removed cells
foreach cell $dont_use_cells { set removed($cell) 1 }
set removed_count 0
foreach inst $instances {
    set master [[$inst getMaster] getName]
    if {[info exists removed($master)]} {
        fault "[$inst getName] is $master, a removed cell"
        incr removed_count
    }
}

# clock network, from each clock port to the registers' and macros' clock pins
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

set clock_cells [concat $clock_tree_cells $clock_gate_cells]
array set on_clock {}
array set sinks {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts stderr "check_cells: no clock port $port"
        exit 2
    }
    set pending [list [$bterm getNet]]
    array unset seen
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                incr sinks($port)
            } elseif {[regexp {__s?e?df[a-z]+_[0-9]+$} $master_name]} {
                if {$pin ne "CLK"} { fault "$port reaches pin $pin of register [$inst getName]" }
                incr sinks($port)
            } elseif {[regexp {__diode_[0-9]+$} $master_name]} {
                incr on_clock(antenna:$master_name)
            } elseif {$master_name in $clock_cells} {
                if {$master_name in $clock_gate_cells && $pin ne "CLK"} {
                    fault "$port reaches pin $pin of clock gate [$inst getName]"
                }
                incr on_clock($master_name)
                lappend pending {*}[output_nets $inst]
            } else {
                fault "[$inst getName] ($master_name) is on the clock network of $port"
                incr on_clock($master_name)
            }
        }
    }
    if {![info exists sinks($port)]} {
        fault "$port reaches no register"
        set sinks($port) 0
    }
}

puts "approved cells: [llength $instances] instances in $::env(DESIGN), $removed_count removed cells"
foreach port $clock_ports { puts "clock network of $port: $sinks($port) register and macro clock pins" }
foreach master [lsort [array names on_clock]] { puts [format "  %6d %s" $on_clock($master) $master] }
if {$faults} {
    puts "check_cells: FAIL, $faults faults"
    exit 1
}
puts "check_cells: PASS"
