# Bad input for the floorplan check: a copy of the placed design with the
# second smoothed-SNR bank turned to face the core edge and a clk_reg flop
# stitched into the head of scan chain 0. The check must report both.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  }
}
set bank [lindex [lsort -integer -index 1 $banks] 1 0]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
set head ""
foreach iterm [$scan_in getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set head $iterm
  }
}
set register_flop ""
foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    set register_flop $inst
    break
  }
}
if {$head eq "" || $register_flop eq ""} {
  error "no chain head or clk_reg flop found to corrupt"
}
set register_scan [$register_flop findITerm SCD]
$register_scan disconnect
$register_scan connect $scan_in
$head disconnect
$head connect [[$register_flop findITerm Q] getNet]

write_db $::env(BAD_DB)
