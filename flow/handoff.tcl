set design martin_ble
set build_dir $::env(BUILD_DIR)
set view $::env(HANDOFF_VIEW)
set output $::env(OUTPUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set_thread_count $::env(THREADS)

# one corner's Liberty only, so that no view takes another corner's delays
if {$view eq "lib"} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach sram_lib [lsort [glob $::env(SRAM_LIB_DIR)/*.lib]] {
    read_liberty $sram_lib
  }
}
read_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build_dir/final/$design.odb"}]
set block [ord::get_db_block]

# rectangles {x0 y0 x1 y1} of area minus a hole
proc subtract_rect {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$hx0 > $x0} { lappend result [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend result [list $hx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $hx0)}]
    set right [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend result [list $left $y0 $right $hy0] }
    if {$hy1 < $y1} { lappend result [list $left $hy1 $right $y1] }
  }
  return $result
}

# layers from the bottom of the stack up
proc layer_order {first second} {
  set tech [[ord::get_db] getTech]
  expr {[[$tech findLayer $first] getNumber] - [[$tech findLayer $second] getNumber]}
}

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output.full
  set channel [open $output.full]
  set text [read $channel]
  close $channel
  file delete $output.full
  set start [string first "\n  OBS\n" $text]
  set end [string first "\nEND $design\n" $text]
  if {$start < 0 || $end < $start} {
    error "the abstract has no obstruction section"
  }
  set layer_names [lsort -unique -command layer_order [lmap {line name} \
    [regexp -all -inline -line {^\s*LAYER (\S+) ;} [string range $text $start $end]] {set name}]]
  foreach layer_name {li1 met1 met2 met3 met4 met5} {
    if {$layer_name ni $layer_names} {
      error "the abstract's writer left $layer_name unobstructed"
    }
  }

  # pin shapes by layer, grown by the layer's spacing
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend holes [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      }
    }
  }

  # Every layer that the writer found in use is closed over the whole die but for the pin shapes and one spacing
  # round them. The ring is free of other nets' metal, since those keep that spacing from the pin, and too narrow
  # for a wire of the chip, which therefore can only land on the pin.
  set die [$block getDieArea]
  set units [$block getDefUnits]
  set obstructions "\n  OBS"
  foreach layer_name $layer_names {
    set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    if {[dict exists $holes $layer_name]} {
      foreach hole [dict get $holes $layer_name] {
        set rects [subtract_rect $rects $hole]
      }
    }
    append obstructions "\n    LAYER $layer_name ;"
    foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
      set microns [lmap value $rect {regsub {\.?0+$} [format %.3f [expr {double($value) / $units}]] {}}]
      append obstructions "\n      RECT  [join $microns { }] ;"
    }
  }
  append obstructions "\n  END"

  set channel [open $output w]
  puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstructions[string range $text $end end]
  close $channel
  set pin_count [llength [$block getBTerms]]
  puts "handoff: abstract with $pin_count pins, obstructions on [join $layer_names {, }]"
}

# netlist with supply pins, every instance kept
if {$view eq "supply_netlist"} {
  write_verilog -include_pwr_gnd $output
}

# parasitics: maximum at the slow corner, minimum at the fast one
if {$view eq "spef"} {
  set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $output
}

# timing model
if {$view eq "lib"} {
  foreach sdc_file $::env(SDC_FILES) {
    with_output_to_variable messages {read_sdc $sdc_file}
    puts -nonewline $messages
    if {[regexp {STA-(036[0-9]|047[0-9])\]} $messages]} {
      error "$sdc_file names objects that do not exist"
    }
  }
  read_spef $::env(SPEF)
  puts [format "handoff: %s setup worst slack %.3f ns, hold worst slack %.3f ns" \
    $corner [worst_slack -max] [worst_slack -min]]
  write_timing_model -library_name ${design}_$corner $output
}
