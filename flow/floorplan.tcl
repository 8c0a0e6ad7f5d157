source flow/setup.tcl

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc instances_of {master_name {pattern *}} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

# area as placed: scan twins in, taps and tree out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin for [$inst getName]"
    }
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# The die was sized at the first RTL freeze (the specification derives it
# from that netlist at 45% utilization) and has been fixed since, so later
# netlists keep the same core, memory places and pins. The core is inset by
# the margin, rounded to whole sites and rows.
set lib_site ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set lib_site $found
  }
}
set site_width [microns [$lib_site getWidth]]
set row_height [microns [$lib_site getHeight]]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
lassign $die_size die_width die_height
set sites [expr {round(($die_width - 2.0 * $margin_x) / $site_width)}]
set rows [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2.0 * $margin_x - $die_width) > 0.001 || abs($core_height + 2.0 * $margin_y - $die_height) > 0.001} {
  error "die $die_width x $die_height um is no whole number of sites and rows inside the margin"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]

# memory rows
set snr_banks [instances_of $snr_master $snr_pattern]
set bits_banks [instances_of $bits_master $bits_pattern]
set prec_banks [instances_of $prec_master $prec_pattern]
set found [list [llength $snr_banks] [llength $bits_banks] [llength $prec_banks]]
if {$found ne $memory_counts} {
  error "expected [join $memory_counts { + }] memories, found [join $found { + }]"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# lowest top edge at or above the given one that lies in the clean phase
proc top_edge_from {edge} {
  set phase [expr {([lindex $::top_edge_phase 0] + [lindex $::top_edge_phase 1]) / 2.0}]
  return [expr {ceil(($edge - $phase) / $::route_cell) * $::route_cell + $phase}]
}

proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# north row: banks 0..3 west to east, port 0 facing the band, pairs share the
# channel that their address pins face
set north_orients {MY R0 MY R0}
set snr_width [microns [[[lindex $snr_banks 0] getMaster] getWidth]]
set snr_height [microns [[[lindex $snr_banks 0] getMaster] getHeight]]
set north_row_width [expr {4 * $snr_width + [tcl::mathop::+ {*}$north_channels]}]
set north_x [snap [expr {$core_lx + ($core_width - $north_row_width) / 2.0}] $site_width]
set north_top [top_edge_from [expr {$core_uy - $macro_row_offset - $route_cell}]]
set north_y [snap [expr {$north_top - $snr_height}] 0.005]
foreach inst $snr_banks orient $north_orients channel [concat $north_channels 0] {
  place_memory $inst $north_x $north_y $orient
  set north_x [snap [expr {$north_x + $snr_width + $channel}] $site_width]
}

# south row: bit tables with the precoder memory in the middle, port 0 facing
# the band, and the clock entry and register port in the west gap
set south_order {}
set south_orients {}
foreach {kind index orient} $south_slots {
  lappend south_order [lindex [set ${kind}_banks] $index]
  lappend south_orients $orient
}
set south_row_width [tcl::mathop::+ {*}$south_channels]
foreach inst $south_order {
  set south_row_width [expr {$south_row_width + [microns [[$inst getMaster] getWidth]]}]
}
# the east end keeps its gap, the west gap the rest up to its target
set west_gap [expr {min($west_gap_target, $core_width - $south_row_width - $south_east_end)}]
if {$west_gap < $west_gap_min} {
  error [format "west gap of the south row is %.1f um, below %.1f um" $west_gap $west_gap_min]
}
set south_x [snap [expr {$core_lx + $west_gap}] $site_width]
foreach inst $south_order orient $south_orients channel [concat $south_channels 0] {
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set top [top_edge_from [expr {$core_ly + $macro_row_offset + $height}]]
  place_memory $inst $south_x [snap [expr {$top - $height}] 0.005] $orient
  set south_x [snap [expr {$south_x + [microns [$master getWidth]] + $channel}] $site_width]
}

foreach inst [concat $snr_banks $south_order] {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# keep-out strips between the rows and the core edge
# They hold the port-1 tie-off wiring on the memories' outer edges, so no
# rows are left there.
proc row_box {insts} {
  set boxes {}
  foreach inst $insts {
    lappend boxes [$inst getBBox]
  }
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [microns $lx] [microns $ly] [microns $ux] [microns $uy]]
}

lassign [row_box $snr_banks] north_lx north_ly north_ux north_uy
lassign [row_box $south_order] south_lx south_ly south_ux south_uy
set strips [list \
  [list $south_lx $core_ly $south_ux $south_ly] \
  [list $north_lx $north_uy $north_ux $core_uy]]
foreach strip $strips {
  create_blockage -region $strip
}

proc remove_rows_in {box} {
  lassign $box lx ly ux uy
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[microns [$row_box yMax]] <= $ly || [microns [$row_box yMin]] >= $uy} {
      continue
    }
    if {[microns [$row_box xMax]] <= $lx || [microns [$row_box xMin]] >= $ux} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y0 [$row_box yMin]
    odb::dbRow_destroy $row
    set left [expr {int(([dbu $lx] - $x0) / $step)}]
    if {$left > 0} {
      odb::dbRow_create $::block ${name}_west $row_site $x0 $y0 $orient HORIZONTAL $left $step
    }
    set first [expr {int(ceil(double([dbu $ux] - $x0) / $step))}]
    set right [expr {int(($x1 - $x0) / $step) - $first}]
    if {$right > 0} {
      odb::dbRow_create $::block ${name}_east $row_site [expr {$x0 + $first * $step}] $y0 $orient HORIZONTAL $right $step
    }
  }
}

foreach strip $strips {
  remove_rows_in $strip
}

# channel mouths
# Logic is kept out of the channels between memories, since the router
# overflowed where the placer had filled them.
proc channels {insts} {
  set found {}
  foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set ly [expr {max([$west_box yMin], [$east_box yMin])}]
    set uy [expr {min([$west_box yMax], [$east_box yMax])}]
    lappend found [list [microns [$west_box xMax]] [microns $ly] [microns [$east_box xMin]] [microns $uy]]
  }
  return $found
}

set macro_channels [concat [channels $snr_banks] [channels $south_order]]
foreach channel $macro_channels {
  create_blockage -region $channel -soft
}

# pin edges
# Where the settings ask, a strip along the band side of each memory row is
# kept free of logic, so that the wires into the port-0 pins there do not
# compete with the pins of cells placed against the macros.
lassign $pin_edge_keepout south_keepout north_keepout
if {$south_keepout > 0} {
  create_blockage -soft -region [list $south_lx $south_uy $south_ux [expr {$south_uy + $south_keepout}]]
}
if {$north_keepout > 0} {
  create_blockage -soft -region [list $north_lx [expr {$north_ly - $north_keepout}] $north_ux $north_ly]
}

# taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $tap_distance}]
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $tap_distance}]

# pins
# Channel and tone-map ports face the band, the rest sit in the west gap of
# the south edge with the core clock next to the southwest corner. The
# block's places were found for release 1.2 and are read back from release
# 1.3's routed layout, so that chip integration sees the same abstract. A
# derivative gives its pins as groups spread along an edge instead.
proc pin_box {name layer_name lx ly ux uy} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow/pins.tcl names $name, which is no port"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer_name] $lx $ly $ux $uy
  $bpin setPlacementStatus PLACED
}

# ports of one group in name order, evenly spaced along an edge from one
# point to another (um), each centred on a routing track of its layer
proc spread_pins {patterns edge from to layer_name} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[matches $bterm $patterns]} {
      lappend ports [list [$bterm getName] [bus_key [$bterm getName]]]
    }
  }
  if {[llength $ports] == 0} {
    error "pin group $patterns names no port"
  }
  set ports [lmap entry [lsort -dictionary -index 1 $ports] {lindex $entry 0}]
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set vertical [expr {$edge in {south north}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set die [$::block getDieArea]
  set depth [expr {$vertical ? 485 : 800}]
  set step [expr {[llength $ports] > 1 ? ($to - $from) / double([llength $ports] - 1) : 0.0}]
  set used {}
  set index 0
  foreach port $ports {
    set wanted [dbu [expr {$from + $index * $step}]]
    incr index
    set track [nearest_free $tracks $wanted $used]
    lappend used $track
    switch $edge {
      west {pin_box $port $layer_name [$die xMin] [expr {$track - 150}] [expr {[$die xMin] + $depth}] [expr {$track + 150}]}
      east {pin_box $port $layer_name [expr {[$die xMax] - $depth}] [expr {$track - 150}] [$die xMax] [expr {$track + 150}]}
      south {pin_box $port $layer_name [expr {$track - 70}] [$die yMin] [expr {$track + 70}] [expr {[$die yMin] + $depth}]}
      north {pin_box $port $layer_name [expr {$track - 70}] [expr {[$die yMax] - $depth}] [expr {$track + 70}] [$die yMax]}
    }
  }
}

proc matches {bterm patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# a bus bit sorts by its index
proc bus_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [format "%s %05d" $base $index]
  }
  return $name
}

proc nearest_free {tracks wanted used} {
  set best ""
  foreach track $tracks {
    if {$track in $used} {
      continue
    }
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
  }
  return $best
}

if {$dbu != 1000} {
  error "pin places are in units of 1/1000 um, the database in 1/$dbu um"
}
if {[info exists pin_groups]} {
  foreach {patterns edge from to layer_name} $pin_groups {
    spread_pins $patterns $edge $from $to $layer_name
  }
} else {
  source $pin_file
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin place"
  }
}

source flow/scan_swap.tcl
source flow/pdn.tcl

set stage_dir $build_dir/floorplan
file mkdir $stage_dir
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
