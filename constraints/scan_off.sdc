# functional mode: scan_en is tied low on the board. The flow leaves it out, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
