proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set clock_names {clk_core clk_reg}
set insertion_limit 3.5
set skew_limit 0.7
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set def_file [setting CLOCK_DEF ""]
set spef_dir [setting SPEF_DIR ""]
set report_dir [setting REPORT_DIR [file dirname $def_file]]
if {$def_file eq "" || ![file readable $def_file]} {
  puts "FAIL: no readable layout in CLOCK_DEF ('$def_file')"
  exit 1
}

# Each corner is timed in a session of its own, because a pin's arrival
# property is the worst over every corner loaded.
if {[setting CLOCK_CORNER ""] eq ""} {
  file mkdir $report_dir
  set sessions {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set command [list [info nameofexecutable] -threads 1 -no_init -no_splash -exit [info script]]
    lappend sessions $corner [open |[concat $command [list 2>@1]] r]
  }
  unset ::env(CLOCK_CORNER)

  set rows {}
  set failures {}
  foreach {corner channel} $sessions {
    set output [read $channel]
    set log_file $report_dir/clock_report.$corner.log
    set log [open $log_file w]
    puts -nonewline $log $output
    close $log
    if {[catch {close $channel} message]} {
      lappend failures "the $corner session failed, see $log_file"
    }
    foreach line [split $output "\n"] {
      if {[string match "clock_report row *" $line]} {
        lappend rows [lrange $line 2 end]
      } elseif {[string match "clock_report fault *" $line]} {
        lappend failures "$corner: [string range $line [string length "clock_report fault "] end]"
      }
    }
  }

  puts [format "%-9s %-13s %6s %10s %8s  %s" clock corner sinks "insertion" skew parasitics]
  foreach clock_name $clock_names {
    foreach corner $corners {
      set row [lsearch -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $rows $clock_name] $corner]
      if {$row eq ""} {
        lappend failures "no figures for $clock_name at $corner"
        continue
      }
      lassign $row - - sinks insertion skew parasitics latest_pin earliest_pin
      set verdict ""
      if {$insertion > $insertion_limit} {
        append verdict " insertion over"
        lappend failures "$clock_name at $corner: insertion $insertion ns at $latest_pin"
      }
      if {$skew > $skew_limit} {
        append verdict " skew over"
        lappend failures "$clock_name at $corner: skew $skew ns from $earliest_pin to $latest_pin"
      }
      puts [format "%-9s %-13s %6d %10.3f %8.3f  %s%s" $clock_name $corner $sinks $insertion $skew $parasitics $verdict]
    }
  }
  puts [format "limits: insertion %.1f ns, skew %.1f ns, over flop clock pins and SRAM clk0 pins" \
    $insertion_limit $skew_limit]
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  set source [expr {$spef_dir eq "" ? "estimated from placement" : "from $spef_dir"}]
  if {[llength $failures] > 0} {
    puts "CLOCK FAIL: $def_file, parasitics $source"
    exit 1
  }
  puts "CLOCK PASS: $def_file, parasitics $source"
  exit 0
}

# one corner
set corner $::env(CLOCK_CORNER)
set kit [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set sram_lef_dir [setting SRAM_LEF_DIR $kit/sky130_sram_macros/lef]
set sram_lib_dir [setting SRAM_LIB_DIR $kit/sky130_sram_macros/lib]

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $sram_masters {
  read_lef $sram_lef_dir/$master.lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# the memories have a typical view only
foreach master $sram_masters {
  read_liberty [lindex [glob $sram_lib_dir/${master}_TT_1p8V_25C.lib] 0]
}
read_def $def_file

foreach sdc_file [setting SDC_FILES {constraints/clocks_func.sdc constraints/environment.sdc}] {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

if {$spef_dir ne ""} {
  set spef_file $spef_dir/$corner.spef
  if {![file readable $spef_file]} {
    puts "clock_report fault no parasitics $spef_file"
    exit 1
  }
  read_spef $spef_file
  set parasitics "SPEF"

  # A clock net missing from the file would be timed with pin loads alone.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} {
      dict set unannotated [string trim $line] 1
    }
  }
  set bare {}
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $unannotated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        lappend bare [$net getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [dict exists $unannotated [$bterm getName]]} {
        lappend bare [$net getName]
      }
    }
  }
  if {[llength $bare] > 0} {
    puts "clock_report fault [llength $bare] clock nets have no parasitics in $spef_file, such as [lrange $bare 0 4]"
    exit 1
  }
} else {
  # Placement estimate with the technology LEF's resistance and capacitance of
  # met2 and met4. The kit's extraction rules give clock wires more
  # capacitance, so this estimate is optimistic and only the SPEF is binding.
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
  set parasitics "estimate"
}

# flop clock pins and SRAM port 0 clock pins
set sinks {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $sram_masters $master] >= 0} {
    set pin_name clk0
  } elseif {[regexp {^sky130_fd_sc_hd__s?e?df([a-z]+)_[0-9]+$} $master -> kind]} {
    if {[string index $kind end] eq "n"} {
      puts "clock_report fault falling-edge flop [get_full_name $cell] is not measured"
      continue
    }
    set pin_name CLK
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      lappend sinks $pin
    }
  }
}

# latest rising arrival of each clock and its spread, with the SDC's late derate
foreach clock_name $clock_names {
  set arrivals($clock_name) {}
}
set unclocked 0
foreach pin $sinks {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] != 1 || [lsearch -exact $clock_names [lindex $names 0]] < 0} {
    incr unclocked
    if {$unclocked <= 10} {
      puts "clock_report fault [get_full_name $pin] is clocked by {$names}"
    }
    continue
  }
  lappend arrivals([lindex $names 0]) [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {$unclocked > 10} {
  puts "clock_report fault [expr {$unclocked - 10}] more sinks with no clock or several"
}

foreach clock_name $clock_names {
  if {[llength $arrivals($clock_name)] == 0} {
    puts "clock_report fault $clock_name reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 $arrivals($clock_name)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts [list clock_report row $clock_name $corner [llength $sorted] [format %.3f $latest] \
    [format %.3f [expr {$latest - $earliest}]] $parasitics $latest_pin $earliest_pin]
}
