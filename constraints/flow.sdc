# Ouray-MER layout flow: the functional mode with the scan controls free

source constraints/func.sdc

# Scan controls free
# Under case analysis scan_en and scan_mode get no buffer tree, and the shift paths no
# hold repair, so the flow times them as inputs of the core clock. Sign-off's modes hold
# them at 0 (func.sdc) and 1 (shift.sdc).
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_input_delay {*}$core_clock -max 5.333 $scan_controls
set_input_delay {*}$core_clock -min 0.0 $scan_controls
