source flow/setup.tcl

# Clock network power of a placed or routed database at the typical corner,
# with placement parasitics and the enable activity of each clock gate from a
# sign-off power run. It ranks clock trees before routing. Every net of the
# network switches at the clock's rate up to the gates and at its gate's
# enable rate behind them.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
estimate_parasitics -placement

# toggle rate of each gate's output, by the name of its enable net
set clock_rate 1.6e8
set rates {}
set channel [open $::env(ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    dict set rates [string map {\\ {}} $name] $rate
  }
}
close $channel
set gate_rate [dict create]
set missing {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || ![string match *u_cell [$inst getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $rates $name]} {
    lappend missing $name
    continue
  }
  dict set gate_rate [[[$inst findITerm GATE] getNet] getName] [dict get $rates $name]
}
if {[llength $missing] > 0} {
  error "no enable activity for [llength $missing] clock gates, first [lindex $missing 0]"
}

# rate of a net: upstream through clock buffers and inverters to a gate or
# the clock port, empty for a net outside the clock network
proc net_rate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $::clock_rate
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return [dict get $::gate_rate [[[$inst findITerm GATE] getNet] getName]]
    }
    if {![regexp {clkinv|clkbuf} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The density is given per ns.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk_* [$net getName]]} {
    continue
  }
  set rate [net_rate $net]
  if {$rate eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty 0.5
    }
    if {[$iterm isOutputSignal] && [regexp {clkinv|clkbuf|dlclkp} [[$inst getMaster] getName]]} {
      lappend clock_cells [get_cells -quiet [$inst getName]]
    }
  }
}
if {[llength $clock_cells] == 0} {
  error "no clock cells found"
}

with_output_to_variable table {report_power -instances $clock_cells -digits 6 -scene $typical_corner}
set channel [open $::env(REPORT) w]
puts $channel $table
close $channel
set total 0.0
set rows 0
foreach line [split $table "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
    set total [expr {$total + [lindex $line 3]}]
    incr rows
  }
}
if {$rows != [llength $clock_cells]} {
  error "read $rows rows of power for [llength $clock_cells] clock cells"
}
puts [format "clock power: %.3f mW in %d cells at %s (placement parasitics, estimate)" [expr {$total * 1e3}] $rows $typical_corner]
