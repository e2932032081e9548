# Antenna margin

# Repair again with 30% margin on the ratio, since the SRAM pins carry only an estimated gate area and the first detailed route adds jogs
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
