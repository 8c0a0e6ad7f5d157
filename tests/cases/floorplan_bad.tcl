# Bad input for the floorplan check: a copy of the placed design with the
# second smoothed-SNR bank turned to face the core edge, a clk_reg flop
# stitched into the head of scan chain 0 and one spare multiplexer of the
# packer island removed. The check must report all three.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match u_snr_* [$inst getName]]} {
    lappend banks [list $inst [[$inst getBBox] xMin]]
  }
}
set bank [lindex [lsort -integer -index 1 $banks] 1 0]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  error "no scan input on [$net getName]"
}

# the head of chain 8 moves to the head of chain 0, and chain 8 closes over it
set core_in [[$block findBTerm "scan_in\[0\]"] getNet]
set register_in [[$block findBTerm "scan_in\[8\]"] getNet]
set core_head [scan_load $core_in]
set register_head [scan_load $register_in]
set register_flop [$register_head getInst]
set register_next [scan_load [[$register_flop findITerm Q] getNet]]

$register_next disconnect
$register_next connect $register_in
$register_head disconnect
$register_head connect $core_in
$core_head disconnect
$core_head connect [[$register_flop findITerm Q] getNet]

set spare [$block findInst spare_packer_mux2_1]
if {$spare eq "NULL"} {
  error "no spare_packer_mux2_1 to remove"
}
$spare setDoNotTouch 0
[$block findNet spare_packer_low] setDoNotTouch 0
odb::dbInst_destroy $spare

write_db $::env(BAD_DB)
