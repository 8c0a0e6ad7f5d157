foreach lef_file $::env(LEFS) {
  read_lef $lef_file
}
read_def $::env(LAYOUT_DEF)
puts "antenna check: [check_antennas -report_file $::env(REPORT)] nets"
