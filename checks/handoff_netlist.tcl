set design martin_ble
set failures {}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# the DEF's instance count
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0 && ![regexp {^COMPONENTS (\d+) ;} $line -> components]} {}
close $channel
if {![info exists components]} {
  error "$::env(DEF) has no COMPONENTS section"
}

# every supply pin of every instance on VDD or VSS
set instances [llength [$block getInsts]]
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$instances != $components} {
  lappend failures "$instances instances, $components in the DEF"
}
if {[llength $open_pins]} {
  lappend failures "[llength $open_pins] supply pins not on VDD or VSS: [lrange $open_pins 0 4]"
}
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    lappend failures "no port $supply"
  }
}

set label "[file tail $::env(NETLIST)], $instances instances as in the DEF, $supply_pins supply pins on VDD and VSS"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "NETLIST FAIL $label"
  exit 1
}
puts "NETLIST PASS $label"
