source flow/setup.tcl
source flow/post_tree.tcl

set stage_dir $build_dir/final
file mkdir $stage_dir

# parasitics
# Sign-off's own extraction is read where it was made from this routed
# database, else the kit's rules are run here.
set spef_dir [setting ECO_SPEF_DIR ""]
set spef_files [lmap corner $corners {file join $spef_dir $corner.spef}]
if {$spef_dir ne "" && [llength [glob -nocomplain {*}$spef_files]] == [llength $corners]} {
  read_corner_spefs $spef_dir
  puts "eco: parasitics from $spef_dir"
} else {
  extract_corners $stage_dir/spef
  puts "eco: parasitics extracted by the kit's rules"
}
report_modes "eco start"

proc violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] {*}[timing_missed]]
}

# pins of every signal net, to find the nets that an edit touches
proc net_pins {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Cells that kept their master stay where they are, so that only new and
# resized cells are legalised. The wires of each net whose pins changed or
# moved are then taken out and routed again.
proc legalise_and_route {before_pins before_masters} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  filler_placement $::fill_masters
  global_connect
  route_in_detail $::stage_dir
  return $changed
}

# repair rounds
set round 0
set eco_rounds 4
lassign [violations] slew_count cap_count setup_missed hold_missed
puts "eco: $slew_count slew and $cap_count capacitance violations, setup missed $setup_missed, hold missed $hold_missed"
while {$slew_count + $cap_count + $setup_missed + $hold_missed > 0 && $round < $eco_rounds} {
  incr round
  set start [clock seconds]
  set before_pins [net_pins]
  set before_masters [masters]
  remove_fillers
  global_route -start_incremental
  repair_design -case_ports -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  set changed [legalise_and_route $before_pins $before_masters]
  puts "eco: round $round rerouted $changed nets in [expr {[clock seconds] - $start}] s"

  extract_corners $stage_dir/spef
  report_modes "eco round $round"
  lassign [violations] slew_count cap_count setup_missed hold_missed
  puts "eco: $slew_count slew and $cap_count capacitance violations, setup missed $setup_missed, hold missed $hold_missed"
}

# Slew by the open timer
# Along a long resistive wire the router's timer finds a small fraction of
# the slew degradation that OpenSTA, which sign-off runs, finds there. Each
# net that OpenSTA holds over its limit at the slow corner gets a buffer
# halfway between its driver and its loads.
proc open_check_files {} {
  set check_dir $::stage_dir/open_check
  file mkdir $check_dir
  write_def $check_dir/$::design.def
  set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
  set lefs [concat $platform_lef_dir/sky130_fd_sc_hd.tlef $platform_lef_dir/sky130_fd_sc_hd_merged.lef \
    [lmap master $::sram_masters {file join $::sram_lef_dir $master.lef}]]
  return [list $check_dir $lefs]
}

# Each mode is checked on its own, since their case analysis and port loads
# differ. Sign-off's own extraction put two long wires 0.04 ns over the
# 0.75 ns limit that this check had passed (run 007), so it holds them to
# 0.70 ns. Output port nets are left out: their load is the port's, which
# sign-off holds to 0.75 ns with the same result as this check. An input port
# net over the limit gets its buffer at the pin.
set open_slew_limit 0.70
proc open_slew_check {} {
  lassign [open_check_files] check_dir lefs
  set libs [concat $::cell_lib_dir/sky130_fd_sc_hd__$::slow_corner.lib $::sram_libs]
  set lines {}
  foreach mode $::modes {
    exec env LEFS=$lefs LIBS=$libs SLEW_LIMIT=$::open_slew_limit LAYOUT_DEF=$check_dir/$::design.def SDC_FILES=[setting SDC_FILES_$mode ""] \
      EXTRACTION_RULES=$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
      REPORT=$check_dir/max_slew_$mode.rpt \
      openroad -exit -no_splash flow/slew_check.tcl > $check_dir/slew_check_$mode.log 2>@1
    set channel [open $check_dir/max_slew_$mode.rpt]
    lappend lines {*}[split [read $channel] "\n"]
    close $channel
  }
  set nets {}
  foreach line $lines {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set iterm [$::block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {[ \\[ ] \\]} $pin_name]]
      }
      if {$iterm eq "NULL"} {
        puts "eco: no pin $pin_name in the database"
      } elseif {[$iterm getNet] ne "NULL"} {
        set bterms [[$iterm getNet] getBTerms]
        if {[llength $bterms] == 0 || [[lindex $bterms 0] getIoType] eq "INPUT"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

if {![file exists $stage_dir/spef/$slow_corner.spef] || ($round == 0 && $spef_dir ne "")} {
  extract_corners $stage_dir/spef
}
# The port's own driver is a buf_2, and sign-off read 0.83 ns on scan_in[2],
# whose wire ran 527 um to a repair buffer, where this check read 0.63 ns
# (run 009). Every input port whose first load stands farther than the limit
# from its pin therefore gets a buffer at the pin as well.
set port_wire_limit 150
proc far_input_ports {} {
  set nets {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
      if {$distance > $::port_wire_limit * $::dbu} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# An SRAM's read data pin may drive 27.56 fF, and sign-off read 27.62 fF on
# a dout0 net of 107 um routed to its capture flop, where the flow's own
# extraction found no violation (run 020). Where the settings give a limit,
# every net from a macro output that is routed longer gets a buffer too.
proc long_macro_outputs {} {
  set nets {}
  if {$::macro_wire_limit <= 0} {
    return $nets
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {[[$net getWire] getLength] > $::macro_wire_limit * $::dbu} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

set slew_round 0
set slow_nets [lsort -unique [concat [open_slew_check] [far_input_ports] [long_macro_outputs]]]
while {[llength $slow_nets] > 0 && $slew_round < 2} {
  incr slew_round
  set before_pins [net_pins]
  set before_masters [masters]
  remove_fillers
  global_route -start_incremental
  foreach net_name $slow_nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} {
        continue
      }
      set pin [[lindex [$bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set inset [expr {2 * $dbu}]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -location [list $x $y] \
        -buffer_name slew_eco -net_name slew_eco
      puts "eco: slew of port net $net_name, buffer at [format {%.1f %.1f} $x $y]"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
      }
    }
    if {$loads == 0} {
      continue
    }
    set x [expr {($driver_x + $load_x / $loads) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y / $loads) / 2.0 / $dbu}]
    # A held driver, such as an input port's buffer, keeps its output: the
    # buffer is put ahead of the loads instead.
    if {[[$driver getInst] isDoNotTouch]} {
      set load_pins {}
      foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "input"} {
          lappend load_pins $pin
        }
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $load_pins -location [list $x $y] \
        -buffer_name slew_eco -net_name slew_eco
      puts "eco: slew of $net_name after a held driver, buffer at [format {%.1f %.1f} $x $y]"
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net_name -location [list $x $y] \
      -buffer_name slew_eco -net_name slew_eco
    puts "eco: slew of $net_name, buffer at [format {%.1f %.1f} $x $y]"
  }
  legalise_and_route $before_pins $before_masters
  extract_corners $stage_dir/spef
  set slow_nets [open_slew_check]
}
puts "eco: [llength $slow_nets] nets over their slew limit by the open timer after $slew_round rounds"

# Antennas by the open checker
# OpenROAD's check_antennas is run on the LEFs that sign-off reads, as a
# check on the router's own, and each gate it names gets diodes beside its
# pin: one for every 174 of side-area ratio missed, plus 15%, since each
# diode's 0.43 um2 of diffusion raises the allowed ratio by 400 per um2. At
# most ten go in at a time, since the diodes load the net and can move its
# wires.
proc open_antenna_check {} {
  lassign [open_check_files] check_dir lefs
  exec env LEFS=$lefs LAYOUT_DEF=$check_dir/$::design.def REPORT=$check_dir/antenna.rpt \
    openroad -exit -no_splash flow/antenna_check.tcl > $check_dir/antenna_check.log 2>@1
  set misses {}
  set channel [open $check_dir/antenna.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      lappend misses [list $net_name $pin_name $ratio $required]
    }
  }
  close $channel
  return $misses
}

set diode_lib_master [[ord::get_db] findMaster $diode_master]
set antenna_round 0
set diode_count 0
while {[llength [set misses [open_antenna_check]]] > 0 && $antenna_round < 3} {
  incr antenna_round
  set before_pins [net_pins]
  set before_masters [masters]
  remove_fillers
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss net_name pin_name ratio required
    set net [$block findNet $net_name]
    set gate [$block findInst [file dirname $pin_name]]
    set iterm [$gate findITerm [file tail $pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$gate getLocation] x y
    }
    set count [expr {min(10, int(ceil((1.15 * $ratio - $required) / 174.0)))}]
    # several gates of one net can miss, so the names are counted through
    for {set index 0} {$index < $count} {incr index} {
      set diode [odb::dbInst_create $block $diode_lib_master antenna_eco_${antenna_round}_[incr diode_count]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
    }
    puts "antennas: $net_name at $pin_name, ratio $ratio over $required, $count diodes"
  }
  legalise_and_route $before_pins $before_masters
}
puts "antennas: [llength $misses] violations by the open checker after $antenna_round rounds"

check_placement
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
write_layout $stage_dir

if {$round + $slew_round + $antenna_round > 0} {
  extract_corners $stage_dir/spef
}
report_modes "eco"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
