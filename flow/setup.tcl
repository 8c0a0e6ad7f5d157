proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design martin_ble
set build_dir [setting BUILD_DIR build/$design]
set_thread_count [setting THREADS 4]

# kit
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set cell_lib_dir $kit/sky130_fd_sc_hd/lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# memories
set snr_master sky130_sram_2kbyte_1rw1r_32x512_8
set bits_master sky130_sram_1kbyte_1rw1r_8x1024_8
set prec_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters [list $snr_master $bits_master $prec_master]
set sram_lef_dir [setting SRAM_LEF_DIR $kit/sky130_sram_macros/lef]
set sram_lib_dir [setting SRAM_LIB_DIR $kit/sky130_sram_macros/lib]

# corners
# The memories have a typical view only, so every corner reads it and their
# paths at ss and ff are estimates.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set typical_corner tt_025C_1v80
foreach corner $corners {
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}
set sram_libs [lmap master $sram_masters {lindex [glob $sram_lib_dir/$master*.lib] 0}]
foreach sram_lib $sram_libs {
  read_liberty $sram_lib
}

# modes
# Each mode is timed at every corner in one session, as a scene of its own,
# and every repair works on all scenes at once. The first mode is the main
# one: its scenes keep the corners' names, so a step that names a corner
# times that mode.
set modes [setting MODES {func shift}]
proc mode_scene {mode corner} {
  if {$mode eq [lindex $::modes 0]} {
    return $corner
  }
  return ${mode}_$corner
}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene [mode_scene $mode $corner] -mode $mode \
      -liberty [concat $cell_lib_dir/sky130_fd_sc_hd__$corner.lib $sram_libs]
  }
}
set_scene $slow_corner

# design
if {[setting STAGE_DB ""] ne ""} {
  read_db [setting STAGE_DB ""]
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_lef_dir/$master.lef
  }
  if {[setting STAGE_DEF ""] ne ""} {
    read_def [setting STAGE_DEF ""]
  } else {
    read_verilog [setting NETLIST $build_dir/synth/$design.v]
    link_design $design
  }
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# constraints
# A constraint that names nothing stops the run: its warnings are caught here.
proc read_constraints {} {
  foreach mode $::modes {
    set sdc_files [setting SDC_FILES_$mode ""]
    if {$sdc_files eq ""} {
      error "no constraints given for mode $mode (SDC_FILES_$mode)"
    }
    set_scene [mode_scene $mode $::slow_corner]
    foreach sdc_file $sdc_files {
      with_output_to_variable messages {read_sdc $sdc_file}
      if {$messages ne ""} {
        puts -nonewline $messages
      }
      if {[regexp {STA-(036[0-9]|047[0-9])\]} $messages]} {
        error "$sdc_file names objects that do not exist in mode $mode"
      }
    }
  }
  set_scene $::slow_corner
}
read_constraints

# setup at the slow corner and hold at every corner, a line for each mode
proc report_modes {label} {
  foreach mode $::modes {
    lassign [lmap corner [list $::slow_corner $::fast_corner $::typical_corner] {mode_scene $mode $corner}] slow fast typical
    puts [format "timing %s %s: setup wns %+.3f tns %.3f (%s), hold wns %+.3f (%s) %+.3f (%s) %+.3f (%s)" $mode $label \
      [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow] $::slow_corner \
      [worst_slack -min -scene $fast] $::fast_corner [worst_slack -min -scene $typical] $::typical_corner \
      [worst_slack -min -scene $slow] $::slow_corner]
  }
}

# setup missed at the slow corner or hold at any corner, in any mode
# The shift mode's paths from clk_reg to clk_core flops are tightest for hold at the slow corner, where the two
# trees differ most.
proc timing_missed {} {
  set setup 0
  set hold 0
  foreach mode $::modes {
    if {[worst_slack -max -scene [mode_scene $mode $::slow_corner]] < 0} {
      set setup 1
    }
    foreach corner [list $::fast_corner $::typical_corner $::slow_corner] {
      if {[worst_slack -min -scene [mode_scene $mode $corner]] < 0} {
        set hold 1
      }
    }
  }
  return [list $setup $hold]
}

# cell use
set dont_use_file [setting DONT_USE $build_dir/cells/dont_use.txt]
set dont_use {}
set dont_use_channel [open $dont_use_file]
foreach line [split [read $dont_use_channel] "\n"] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line ne ""} {
    lappend dont_use [lindex $line 0]
  }
}
close $dont_use_channel
if {[llength $dont_use] == 0} {
  error "no removed cells read from $dont_use_file"
}
set_dont_use $dont_use
set clock_buffers {}
foreach drive {1 2 4 8} {
  lappend clock_buffers sky130_fd_sc_hd__clkbuf_$drive
}

# scan twin of a flop master, empty for cells that are no flop
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} {
    return ""
  }
  return sky130_fd_sc_hd__s$kind
}

# floorplan settings
set die_size {3059.46 1912.16}
set core_margin 10
set macro_row_offset 20.0
set macro_channel 60.0
set north_channels [lrepeat 3 $macro_channel]
set south_channels [lrepeat 4 $macro_channel]
set south_east_end $macro_channel
set macro_halo 4.0
set pin_edge_keepout {0 0}
set route_needs_no_overflow 0
set relief_rounds 0
set global_route_options {}
set macro_wire_limit 0
set west_gap_target 450.0
set west_gap_min 400.0
# memories by wrapper, and the south row from west to east
set snr_pattern u_snr_*
set bits_pattern u_bits*
set prec_pattern u_prec*
set memory_counts {4 4 1}
set south_slots {bits 0 R180 bits 1 MX prec 0 MX bits 2 R180 bits 3 MX}
# Memory top edges 0.8 to 1.5 um above a multiple of 6.9 um routed cleanly on
# this kit, so each memory moves up to 6.9 um off its row offset, away from
# the core edge, into that phase.
set route_cell 6.9
set top_edge_phase {0.8 1.5}
set clock_port_reach 40.0
set signal_layers {met1 met4}
set tap_distance 14
set pin_file flow/pins.tcl

# power grid settings
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.6
set strap5_width 3.2
set strap5_pitch 54.4
set supply_pin_length 4.0

# placement settings
set placement_density 0.60
set spread_sources {}
set spread_depth 0
set spread_padding 0
set register_pattern u_regs.*
set register_padding 0
set chain_count 9
set core_chains 8
set chain_balance 0.05

# spare grid: rows and columns in um, every other row shifted east
set grid_rows {640 940 1240}
set grid_columns {300 900 1500 2100 2700}
set grid_shift 300
set grid_extra {}

# clock settings
set insertion_limit 3.5
set skew_limit 0.7
set tree_splits {4 4 4}
set tree_root_second sky130_fd_sc_hd__clkinv_8
set clock_entry_held 0

# A derivative of the block replaces some of the settings above with its own.
set layout_settings [setting LAYOUT_SETTINGS ""]
if {$layout_settings ne ""} {
  source $layout_settings
}

# routing needs the tracks, which the floorplan makes
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
