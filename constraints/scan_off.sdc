# functional mode: scan_en is tied low on the board
set_case_analysis 0 [get_ports scan_en]
