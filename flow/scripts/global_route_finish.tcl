# After global routing: antennas

# The margin leaves room for the detailed router's longer wires. The SRAM inputs carry a
# gate area in the flow's copy of their LEF, so nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
