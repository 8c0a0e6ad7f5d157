# port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest-neighbour order from the southernmost flop
proc chain_order {flops} {
  set remaining {}
  foreach flop $flops {
    lappend remaining [list $flop {*}[centre $flop]]
  }
  set remaining [lsort -integer -index 2 $remaining]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set order [list [lindex $current 0]]
  while {[llength $remaining] > 0} {
    set x [lindex $current 1]
    set y [lindex $current 2]
    set best 0
    set best_distance inf
    set index 0
    foreach candidate $remaining {
      set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order [lindex $current 0]
  }
  return $order
}

# a net whose driver was removed may leave cells that drive nothing
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set loaded 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unloaded $input
      }
    }
  }
}

# scan flops by clock domain
# The synchronizer wrappers name their first stage meta. No chain may end on
# one, because the crossing check fails on the path from it to a scan port.
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  switch -- $domain {
    clk_core {lappend core_flops $inst}
    clk_reg {lappend reg_flops $inst}
    default {error "scan flop [$inst getName] is clocked from '$domain'"}
  }
}

# core chains in stripes of equal count from west to east
set by_x {}
foreach flop $core_flops {
  lappend by_x [list $flop [lindex [centre $flop] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [chain_order [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
}
lappend chains [chain_order $reg_flops]
if {[llength $chains] != $chain_count} {
  error "[llength $chains] chains built, $chain_count planned"
}

set stitched {}
foreach order $chains {
  set tail [lindex $order end]
  if {[regexp {\.meta($|[$\[])} [$tail getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp {\.meta($|[$\[])} [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "every flop of a chain is a synchronizer first stage"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  lappend stitched $order
}

# stitch
set chain 0
foreach order $stitched {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  set index 0
  foreach flop $order {
    [$flop findITerm SCD] connect $source
    set output [$flop findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $source
    }
    incr index
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $old_net
  $scan_out connect $source
  puts [format "scan chain %d: %5d flops, %s to %s" $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}

set lengths [lmap order [lrange $stitched 0 [expr {$core_chains - 1}]] {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan chains: %d core chains of %d to %d flops, spread %.2f%%" \
  $core_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
