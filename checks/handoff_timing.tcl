set design martin_ble
set failures {liberty {} netlist {} spef {} sdc {}}
proc fail {view text} {
  dict lappend ::failures $view $text
}

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $design
set port_count [llength [get_ports *]]

# every instance a cell of the kit, none a black box
set instances [get_cells *]
set unlinked [lmap instance $instances {
  if {[get_property $instance liberty_cell] ni {"" NULL}} continue
  get_full_name $instance
}]
if {[llength $unlinked]} {
  fail netlist "[llength $unlinked] instances without a cell of the Liberty: [lrange $unlinked 0 4]"
}

# The block's own model parses and holds one cell with every port. It is read after the netlist is linked, so
# that its cell, which bears the design's name, does not stand in for the netlist.
read_liberty $::env(BLOCK_LIB)
set channel [open $::env(BLOCK_LIB)]
set head [read $channel 4000]
close $channel
if {![regexp {library\s*\(\s*"?([A-Za-z0-9_]+)} $head -> model]} {
  error "[file tail $::env(BLOCK_LIB)] names no library"
}
set model_cells [get_lib_cells -quiet $model/*]
if {[llength $model_cells] != 1 || [get_name [lindex $model_cells 0]] ne $design} {
  fail liberty "the model does not hold the cell $design alone"
}

set missing [lmap port [get_ports *] {
  if {[llength [get_lib_pins -quiet $model/$design/[get_full_name $port]]]} continue
  get_full_name $port
}]
if {[llength $missing]} {
  fail liberty "the model lacks [llength $missing] ports: [lrange $missing 0 9]"
}

# every driver annotated but for outputs that drive nothing
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated 0
set partial -1
foreach line $annotation {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} continue
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail spef "unread line '$line'"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    fail spef "$name drives a load without parasitics"
  }
}
if {$partial != 0} {
  fail spef "$partial drivers partly annotated, or no count"
}

read_sdc $::env(SDC)
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# slacks against those of the block's own constraints
set tolerance 0.001
set worst_max [worst_slack -max]
set worst_min [worst_slack -min]
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set compared 0
set channel [open $::env(SLACKS)]
while {[gets $channel line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "worst"} {
    lassign $fields -> max min
    set now [list $worst_max $worst_min]
  } elseif {[lindex $fields 0] eq "port" && [dict exists $ports [lindex $fields 1]]} {
    lassign $fields -> name max min
    set port [dict get $ports $name]
    set now [list [get_property $port slack_max] [get_property $port slack_min]]
  } else {
    fail sdc "slack reference: unknown line '$line'"
    continue
  }
  foreach was [list $max $min] is $now side {setup hold} {
    if {[string is double -strict $was] && [string is double -strict $is]} {
      set equal [expr {$was == $is || abs($was - $is) <= $tolerance}]
    } else {
      set equal [expr {$was eq $is}]
    }
    if {!$equal} {
      fail sdc "[lrange $fields 0 end-2] $side slack $is ns, with the block's constraints $was ns"
    }
  }
  incr compared
}
close $channel
if {$compared != $port_count + 1} {
  fail sdc "the slack reference holds [expr {$compared - 1}] of $port_count ports"
}

set lines [list \
  liberty "[file tail $::env(BLOCK_LIB)]: cell $design with every port of the netlist" \
  netlist "[file tail $::env(NETLIST)]: links with the $::env(CORNER) cells, $port_count ports, [llength $instances] instances" \
  spef "[file tail $::env(SPEF)]: every driver with a load annotated, $unannotated unloaded outputs without parasitics" \
  sdc [format "%s: setup worst slack %.3f ns, hold worst slack %.3f ns, equal to the block's own constraints at %d ports" \
    [file tail $::env(SDC)] $worst_max $worst_min [expr {$compared - 1}]]]
set status 0
dict for {view text} $lines {
  foreach failure [dict get $failures $view] {
    puts "FAIL: $view: $failure"
  }
  set result [expr {[llength [dict get $failures $view]] ? "FAIL" : "PASS"}]
  puts "[string toupper $view] $result $text"
  if {$result eq "FAIL"} {
    set status 1
  }
}
exit $status
