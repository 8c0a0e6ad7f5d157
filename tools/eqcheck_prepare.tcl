# tclsh tools/eqcheck_prepare.tcl run DIR top NAME netlist FILE reference FILE hints DIR liberty FILES clocks NAMES
#     constants NAME=VALUE... remove PORTS threads N wall SECONDS [mode MODE reset NAME=VALUE... reset_cycles N]
# The run folder must be a real path, since eqcheck refuses links. The reference's .boxes and .findings lie beside it.
foreach {key value} $argv { set option($key) $value }
foreach key {run top netlist reference hints liberty clocks constants remove threads wall} {
    if {![info exists option($key)]} { error "eqcheck_prepare.tcl: $key is not given" }
}
foreach {key value} {mode replace reset {} reset_cycles 4} {
    if {![info exists option($key)]} { set option($key) $value }
}
set run $option(run)
if {[file normalize $run] ne $run} { error "eqcheck_prepare.tcl: $run must be an absolute path without links" }
file delete -force $run
file mkdir $run/in

file copy $option(reference) $run/in/ref.v
file copy $option(reference).boxes $run/in/ref.v.boxes
file copy $option(hints) $run/in/hints

# netlist copy: each removed output becomes an inner wire
set channel [open $option(netlist)]
set text [read $channel]
close $channel
foreach port $option(remove) {
    set header_start [string first "module $option(top)" $text]
    set header_end [string first ";" $text $header_start]
    set header [string range $text $header_start $header_end]
    set trimmed [regsub ",\\s*$port\\s*(?=\[,)\])" $header ""]
    set trimmed [regsub "\\(\\s*$port\\s*,\\s*" $trimmed "("]
    if {$trimmed eq $header} { error "eqcheck_prepare.tcl: $port is no port of $option(top)" }
    set text [string replace $text $header_start $header_end $trimmed]
    if {![regsub "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $text "\n\\1wire\\2 $port;" text]} {
        error "eqcheck_prepare.tcl: no output declaration of $port"
    }
}
set channel [open $run/in/net.v w]
puts -nonewline $channel $text
close $channel

# An x of the RTL can't be matched by the one value the netlist took, so where the reference holds one it is
# proved as a don't-care.
set golden_x free
set channel [open $option(reference).findings]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $channel

set quoted [lmap file $option(liberty) { string cat ' [file normalize $file] ' }]
set constants [lmap pair $option(constants) { string map {= ": "} $pair }]

# a proof from reset names the reset levels and how long they are held
set reset ""
if {$option(reset) ne ""} {
    set levels [lmap pair $option(reset) { string map {= ": "} $pair }]
    set reset "reset: {[join $levels ", "]}\nreset_cycles: $option(reset_cycles)"
}
set map [list @TOP@ $option(top) @LIBERTY@ [join $quoted ", "] @GOLDEN_X@ $golden_x @MODE@ $option(mode) @RESET@ $reset \
    @CLOCKS@ [join [lmap clock $option(clocks) { string cat ' $clock ' }] ", "] \
    @CONSTANTS@ [join $constants ", "] @THREADS@ $option(threads) @WALL@ $option(wall)]
set channel [open [file join [file dirname [info script]] eqcheck_job.yaml]]
set job [regsub -all {\n\n+} [string map $map [read $channel]] "\n"]
close $channel
set channel [open $run/job.yaml w]
puts -nonewline $channel $job
close $channel
puts "eqcheck job in $run: golden_x $golden_x"
