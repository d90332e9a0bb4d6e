# After global routing: antenna repair with a margin, since the router's later passes lengthen
# some nets, and a congestion summary for the run record.

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
