# scan flops
# Each flop is rebuilt as its scan twin under the same name, with the same
# nets on the shared pins and the scan enable on SCE. SCD stays open until the
# chains are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend flops $inst
  }
}

array set swapped {}
foreach inst $flops {
  set twin [scan_twin [[$inst getMaster] getName]]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no scan twin $twin for [$inst getName]"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped($twin)
}

foreach twin [lsort [array names swapped]] {
  puts [format "scan swap: %6d %s" $swapped($twin) $twin]
}
puts "scan swap: [llength $flops] flops"
