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
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# abstract
# Every met5 strap of the grid becomes part of its supply pin, not only the
# strap ends, so that met5 holds no obstruction and the chip grid sees where
# it can land. The change is never written back to the database.
if {$view eq "lef"} {
  set met5 [[[ord::get_db] getTech] findLayer met5]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $met5} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          $bpin setPlacementStatus FIRM
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $output.full

  # obstructions on met1 to met4 only
  set channel [open $output.full]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "the abstract has no obstructions"
  }
  set obstructions [string range $text $start end]
  foreach layer {nwell pwell li1 met5} {
    regsub -all "\n *LAYER $layer ;(\n *RECT \[^\n\]*;)*" $obstructions "" obstructions
  }
  set channel [open $output w]
  puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstructions
  close $channel
  file delete $output.full
}

# parasitics: maximum at the slow corner, minimum at the fast one
if {$view eq "spef"} {
  set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $output
}

# timing model
if {$view eq "lib"} {
  set ::clock_tree_built 1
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
