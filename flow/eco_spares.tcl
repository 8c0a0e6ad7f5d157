source flow/setup.tcl
source flow/post_tree.tcl

set stage_dir $build_dir/eco/edit
file mkdir $stage_dir

# The fix of release 2.1, wired from spare cells of release 2.0's islands.
# The specification's spare section derives it from the netlist's own nets.
# Each input is taken from the copy of its signal, among the buffers and
# inverters of its tree, nearest the spare that reads it.
#   grid0_2    set_n    = nand2(loader_done, limit_hit)
#   grid1_1    match    = nor2(write_n, nibble_n)          write to x..2
#              match_n  = nand2(match, wdata5)
#   registers  keep_n   = o21ai(match_n, page0_n, flag)   not (flag and not clear)
#              next     = nand2(set_n, keep_n)            set or (flag and not clear)
#              flag     = sdfrtp(next), on the core reset
#              flag_n   = inv(flag)
#              select   = nor3(flag_n, nibble_n, page0_n) flag read at 0x002
#              read_n   = nor2(select, read5)
#              read     = inv(read_n), into cross_rdata[5]
# set_n, match_n and nibble_n each reach the registers island through a
# buf_4 of their own island and one of grid0_1.
set flag_net_name u_regs.limit_sticky
set long_leg 100.0

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc pin_net {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin_name is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# driver of a net, and the net ahead of a buffer or inverter with its polarity
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc root {net} {
  set polarity 1
  while {[set iterm [driver $net]] ne "NULL"} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(clk)?(buf|bufbuf)_[0-9]+$} $master]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_[0-9]+$} $master]} {
      set net [[[$iterm getInst] findITerm A] getNet]
      set polarity [expr {-$polarity}]
    } else {
      return [list $net $polarity $iterm]
    }
  }
  return [list $net $polarity NULL]
}

# island of a spare cell, empty for other cells
proc island {inst} {
  if {[regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> name]} {
    return $name
  }
  return ""
}

# length of the leg that a net needs to reach an instance: the distance to
# its driver or its nearest pin on a cell other than a spare
proc net_reach {net inst} {
  set best 1e9
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ([$iterm isOutputSignal] || [island $other] eq "")} {
      set best [expr {min($best, [distance $other $inst])}]
    }
  }
  return $best
}

# every net that gains or loses a pin
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Spares, tie cells and their nets are don't-touch in the base layout. The
# mark is lifted for each edit and set again after it.
proc held {objects} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  return $marked
}

proc wire {inst_name pin_name net} {
  set iterm [pin $inst_name $pin_name]
  set old [$iterm getNet]
  set marked [held [list [$iterm getInst] $old $net]]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name already exists"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# copies of a signal: every net of its buffer and inverter tree, with its
# polarity against the root
proc copies {net {polarity 1}} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|bufbuf|inv)_[0-9]+$} $master -> clock kind]} {
      set out [[[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      lappend found {*}[copies $out [expr {$kind eq "inv" ? -$polarity : $polarity}]]
    }
  }
  return $found
}

# the copy of a net's signal, in the net's own polarity, nearest an instance
proc nearest_copy {net inst_name} {
  lassign [root $net] source polarity
  set inst [find_inst $inst_name]
  set best NULL
  set best_reach 1e9
  foreach copy [copies $source] {
    lassign $copy candidate sign
    if {$sign == $polarity && [set reach [net_reach $candidate $inst]] < $best_reach} {
      set best $candidate
      set best_reach $reach
    }
  }
  return $best
}

proc inverted {net} {
  lassign [root $net] source polarity
  foreach copy [copies $source] {
    lassign $copy candidate sign
    if {$sign == -$polarity} {
      return $candidate
    }
  }
  error "eco: no inverted copy of [$net getName]"
}

# existing nets of the fix
# limit_hit is the D input of STATUS[3]'s flop and loader_done the enable of
# its clock gate, the same event and condition that load STATUS[3].
set limit_hit [pin_net {u_regs.result_limit_hit$_DFF_PP0_} D]
set loader_done [pin_net u_regs.u_results_gate.u_cell GATE]

# The framing error's clear is the same write decode on bit 0: its o21ai
# takes the low address nibble's decode and a nand3 of the page, the write
# strobe and wdata[0]. The write strobe's source gate reads cross_we.
set frame_flag [pin_net {u_regs.frame_sticky$_DFFE_PP0P_} Q]
set frame_keep {}
foreach iterm [$frame_flag getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__o21ai_1" && [[$iterm getMTerm] getName] eq "B1"} {
    lappend frame_keep [$iterm getInst]
  }
}
if {[llength $frame_keep] != 1} {
  error "eco: found [llength $frame_keep] o21ai gates on the framing error's clear"
}
set frame_keep [lindex $frame_keep 0]
set nibble_n [[$frame_keep findITerm A1] getNet]
set frame_clear_n [driver [[$frame_keep findITerm A2] getNet]]
if {[[[$frame_clear_n getInst] getMaster] getName] ne "sky130_fd_sc_hd__nand3_1"} {
  error "eco: the framing error's clear is no nand3"
}
set write NULL
set page0 NULL
foreach pin_name {A B C} {
  set net [[[$frame_clear_n getInst] findITerm $pin_name] getNet]
  lassign [root $net] source polarity source_pin
  set source_name [expr {$source_pin eq "NULL" ? "" : [[$source_pin getInst] getName]}]
  if {$source_name eq {u_regport.cross_wdata\[0\]$_DFF_P_}} {
    continue
  }
  set reads_we 0
  foreach iterm [[$source_pin getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [set from [driver [$iterm getNet]]] ne "NULL"
        && [[$from getInst] getName] eq {u_regport.cross_we$_DFF_P_}} {
      set reads_we 1
    }
  }
  if {$reads_we} {
    set write $net
  } else {
    set page0 $net
  }
}
if {$write eq "NULL" || $page0 eq "NULL"} {
  error "eco: the framing error's clear has no write strobe or no page decode"
}
set wdata5 [pin_net {u_regport.cross_wdata\[5\]$_DFF_P_} Q]
set read5 [pin_net {u_regs.cross_rdata\[5\]$_DFF_P_} D]

set loader_done [nearest_copy $loader_done spare_grid0_2_nand2_0]
set limit_hit [nearest_copy $limit_hit spare_grid0_2_nand2_0]
set write_n [nearest_copy [inverted $write] spare_grid1_1_nor2_0]
set nibble_n [nearest_copy $nibble_n spare_grid1_1_nor2_0]
set wdata5 [nearest_copy $wdata5 spare_grid1_1_nand2_0]
set page0_n [nearest_copy [inverted $page0] spare_registers_o21ai_0]
foreach {label net} [list limit_hit $limit_hit loader_done $loader_done write_n $write_n nibble_n $nibble_n \
                       wdata5 $wdata5 page0_n $page0_n read5 $read5] {
  puts "eco: $label is net [$net getName]"
}

# spares: release their ties
set released [dict create]
proc release {inst_name} {
  set inst [find_inst $inst_name]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "eco: $inst_name is no placed spare"
  }
  dict set ::released $inst_name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      set marked [held [list $inst $net]]
      touch $net
      $iterm disconnect
      foreach object $marked {
        $object setDoNotTouch 1
      }
    }
  }
  return $inst
}

# a gate: its spare, its output net, then pin and net pairs
proc gate {inst_name out_pin out_name args} {
  release $inst_name
  set out [new_net $out_name]
  foreach {pin_name net} $args {
    wire $inst_name $pin_name $net
  }
  wire $inst_name $out_pin $out
  return $out
}

# a net repeated to the registers island by a buf_4 of its own island and one of grid0_1
proc repeat {net name island index} {
  set first [gate spare_${island}_buf_$index X ${name}_0 A $net]
  return [gate spare_grid0_1_buf_$index X ${name}_1 A $first]
}

# set, in grid0_2
set set_n [gate spare_grid0_2_nand2_0 Y eco_limit_set_n A $loader_done B $limit_hit]

# the write decode of STATUS bit 5, in grid1_1
set match [gate spare_grid1_1_nor2_0 Y eco_limit_match A $write_n B $nibble_n]
set match_n [gate spare_grid1_1_nand2_0 Y eco_limit_match_n A $match B $wdata5]

# repeaters to the registers island
set set_n_far [repeat $set_n eco_limit_set_n grid0_2 0]
set match_n_far [repeat $match_n eco_limit_match_n grid1_1 1]
set nibble_n_far [repeat $nibble_n eco_nibble_n grid1_1 2]

# the flag and its read-back, in the registers island
release spare_registers_sdfrtp_0
set flag [new_net $flag_net_name]
set keep_n [gate spare_registers_o21ai_0 Y eco_limit_keep_n A1 $match_n_far A2 $page0_n B1 $flag]
set next [gate spare_registers_nand2_0 Y eco_limit_next A $set_n_far B $keep_n]
wire spare_registers_sdfrtp_0 D $next
wire spare_registers_sdfrtp_0 Q $flag
set flag_n [gate spare_registers_inv_0 Y eco_limit_flag_n A $flag]
set select [gate spare_registers_nor3_0 Y eco_limit_select A $flag_n B $nibble_n_far C $page0_n]
set read_n [gate spare_registers_nor2_0 Y eco_status_read_n A $select B $read5]
set read [gate spare_registers_inv_1 Y eco_status_read A $read_n]
wire {u_regs.cross_rdata\[5\]$_DFF_P_} D $read

# scan, reset and enable of the flag
# It joins the clk_core chain link whose detour through it is shortest. Its
# scan enable is that of the flop after it, and its reset the copy of the
# register file's synchronized core reset nearest it.
set flag_inst [find_inst spare_registers_sdfrtp_0]
set best_link {}
set best 1e9
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [regexp {^(spare_|u_regport\.)|_sync} [$inst getName]]} {
    continue
  }
  set net [$scan_in getNet]
  if {$net eq "NULL" || [set from [driver $net]] eq "NULL" || [[$from getMTerm] getName] ne "Q"} {
    continue
  }
  set from_inst [$from getInst]
  if {[regexp {^(spare_|u_regport\.)|_sync} [$from_inst getName]]} {
    continue
  }
  set detour [expr {[distance $from_inst $flag_inst] + [distance $flag_inst $inst] - [distance $from_inst $inst]}]
  if {$detour < $best} {
    set best $detour
    set best_link [list $from_inst $inst]
  }
}
lassign $best_link chain_from chain_to
puts [format "eco: flag joins the chain between %s and %s, %.1f um detour" [$chain_from getName] [$chain_to getName] $best]
wire spare_registers_sdfrtp_0 SCD [[$chain_to findITerm SCD] getNet]
wire [$chain_to getName] SCD $flag
wire spare_registers_sdfrtp_0 SCE [[$chain_to findITerm SCE] getNet]

set reset_net [nearest_copy [pin_net {u_regs.frame_sticky$_DFFE_PP0P_} RESET_B] spare_registers_sdfrtp_0]
lassign [root $reset_net] reset_source
puts "eco: flag reset from net [$reset_net getName], buffered from [$reset_source getName]"
wire spare_registers_sdfrtp_0 RESET_B $reset_net

# revision 2: ID[0] moves from HI to LO and ID[1] from LO to HI
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      set inst_name [[$iterm getInst] getName]
      set pin_name [[$iterm getMTerm] getName]
      wire $inst_name $pin_name $to
      puts "eco: $inst_name/$pin_name from [$from getName] to [$to getName]"
    }
  }
}
move_loads [pin_net {u_regs.u_revision.g_bit\[0\].u_tie} HI] [pin_net {u_regs.u_revision.g_bit\[0\].u_tie} LO]
move_loads [pin_net {u_regs.u_revision.g_bit\[1\].u_tie} LO] [pin_net {u_regs.u_revision.g_bit\[1\].u_tie} HI]

# antenna diodes
# A spare input at the end of a leg longer than 100 um gets a diode of its
# own island on that net, the longest legs first while the island's six
# last. The router's layer jumps and the antenna check cover the rest.
set legs {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {[string match spare_*_low $net_name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $released [$inst getName]] || [regexp {_diode_} [$inst getName]]} {
      continue
    }
    if {[set reach [net_reach $net $inst]] > $long_leg} {
      lappend legs [list $reach [island $inst] $net_name [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set diodes_used [dict create]
foreach leg [lsort -real -decreasing -index 0 $legs] {
  lassign $leg reach island net_name pin_name
  if {[dict exists $diodes_used $island,$net_name]} {
    continue
  }
  set index [expr {[dict exists $diodes_used $island] ? [dict get $diodes_used $island] : 0}]
  if {[$block findInst spare_${island}_diode_$index] eq "NULL"} {
    puts [format "eco: no diode left in island %s for %s at %s, %.1f um" $island $net_name $pin_name $reach]
    continue
  }
  dict set diodes_used $island [expr {$index + 1}]
  dict set diodes_used $island,$net_name 1
  release spare_${island}_diode_$index
  wire spare_${island}_diode_$index DIODE [$block findNet $net_name]
  puts [format "eco: diode spare_%s_diode_%d on %s at %s, %.1f um" $island $index $net_name $pin_name $reach]
}

# clk_core's pin was left PLACED by the pin table of release 2.0
foreach bpin [[$block findBTerm clk_core] getBPins] {
  $bpin setPlacementStatus FIRM
}

# Touched nets lose their wires, and only they are routed again.
set channel [open $stage_dir/touched.txt w]
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $net_name
}
close $channel
puts "eco: [dict size $touched] nets touched"

write_layout $stage_dir
