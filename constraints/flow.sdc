# Ouray-MER layout flow: the functional mode with the scan controls free

source constraints/func.sdc

# Scan controls free
# Under case analysis scan_en and scan_mode get no buffer tree, and the shift paths no
# hold repair, so the flow lifts it. Both pins are static in each of sign-off's modes
# (0 in func.sdc, 1 in shift.sdc), so no path from them is timed here: timed as inputs
# of one clock they would meet the other clock's registers and outputs at edges 0.07 ns
# apart, which no repair can meet.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls
