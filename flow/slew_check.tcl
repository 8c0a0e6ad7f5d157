foreach lef_file $::env(LEFS) {
  read_lef $lef_file
}
foreach lib_file $::env(LIBS) {
  read_liberty $lib_file
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
  read_sdc $sdc_file
}
set_max_transition $::env(SLEW_LIMIT) [current_design]

# extraction as sign-off runs it, with the kit's resistance of each cut
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(REPORT).spef
read_spef $::env(REPORT).spef
report_check_types -max_slew -violators > $::env(REPORT)
