set design martin_ble
set failures {abstract {} def {}}
proc fail {view text} {
  dict lappend ::failures $view $text
}

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
if {[$block getName] ne $design} {
  fail def "the DEF holds [$block getName], not $design"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# the abstract: one block of the die's size
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "the abstract holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fail abstract "the abstract's class is [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail abstract "the abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die\
    [microns [$die dx]] x [microns [$die dy]] um"
}

# pins: the DEF's shapes, each on the die edge
set pin_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_shapes [$bterm getName] [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
}
set abstract_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend abstract_shapes [$mterm getName] $shape
      lassign $shape layer x0 y0 x1 y1
      if {$x0 > [$die xMin] && $y0 > [$die yMin] && $x1 < [$die xMax] && $y1 < [$die yMax]} {
        fail abstract "pin [$mterm getName] on $layer does not reach the die edge"
      }
    }
  }
}
foreach name [lsort -unique [concat [dict keys $pin_shapes] [dict keys $abstract_shapes]]] {
  set placed [expr {[dict exists $pin_shapes $name] ? [lsort [dict get $pin_shapes $name]] : {}}]
  set abstract [expr {[dict exists $abstract_shapes $name] ? [lsort [dict get $abstract_shapes $name]] : {}}]
  if {$placed ne $abstract} {
    fail abstract "pin $name: abstract [llength $abstract] shapes, DEF [llength $placed], or they differ"
  }
}

# Obstructions: every layer closed over the die, the pin shapes and one spacing round them excepted. The
# rectangles must not overlap one another, so that their area adds up.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer_name {nwell pwell li1 met1 met2 met3 met4 met5} {
  if {![dict exists $obstructions $layer_name]} {
    fail abstract "no obstruction on $layer_name"
    continue
  }
  set rects [dict get $obstructions $layer_name]
  set space [[[$db getTech] findLayer $layer_name] getSpacing]
  set holes {}
  set hole_area 0.0
  dict for {name shapes} $pin_shapes {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne $layer_name} continue
      lappend holes [list $name [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
      set hole_area [expr {$hole_area + double(min($x1 + $space, [$die xMax]) - max($x0 - $space, [$die xMin])) \
        * (min($y1 + $space, [$die yMax]) - max($y0 - $space, [$die yMin]))}]
    }
  }
  set area 0.0
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      fail abstract "$layer_name obstruction [lmap value [lindex $rects $i] {microns $value}] leaves the die"
    }
    foreach hole $holes {
      lassign $hole name hx0 hy0 hx1 hy1
      if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
        fail abstract "$layer_name obstruction [lmap value [lindex $rects $i] {microns $value}] comes within spacing of pin $name"
      }
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $j] ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail abstract "$layer_name obstructions overlap"
      }
    }
  }
  set open_area [expr {$die_area - $area}]
  if {$open_area > $hole_area + 1} {
    fail abstract [format "%s is open over %.1f um2, more than the %.1f um2 round its pins" $layer_name \
      [expr {$open_area / $units / $units}] [expr {$hole_area / $units / $units}]]
  }
  puts [format "abstract: %s closed but for %.1f um2 at %d pin shapes" $layer_name [expr {$open_area / $units / $units}] \
    [llength $holes]]
}

set lines [list \
  abstract "[file tail $::env(ABSTRACT)]: [llength [dict keys $abstract_shapes]] pins as placed, on the die edge, nwell to met5 closed but at the pins" \
  def "[file tail $::env(DEF)]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    [llength [dict keys $pin_shapes]] pins, die [microns [$die dx]] x [microns [$die dy]] um"]
set status 0
dict for {view text} $lines {
  foreach failure [dict get $failures $view] {
    puts "FAIL: $view: $failure"
  }
  set result [expr {[llength [dict get $failures $view]] ? "FAIL" : "PASS"}]
  puts "[string toupper $view] $result $text"
  if {$result eq "FAIL"} {
    set status 1
  }
}
exit $status
