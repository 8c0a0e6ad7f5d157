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
read_spef $::env(SPEF)
report_check_types -max_slew -violators > $::env(REPORT)
