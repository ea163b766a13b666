source flow/settings.tcl
source flow/library.tcl

# WORST ENDPOINTS OF A PLACED DATABASE
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
open_stage $stage {slow}
read_mode func
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end > $report_dir/${stage}_worst_endpoints.txt

# The L1 compare starts at the tag read; the B stepping needs 60 ps on it.
report_checks -path_delay max -from [get_pins u_tag*.u_macro/rclk] -group_path_count 6 -endpoint_path_count 1 \
  -format end > $report_dir/${stage}_l1_endpoints.txt
