# pfb_slice global route: sizing round after the last legalisation, then antennas

source $::env(PFB_SETUP)
source [file join [file dirname [info script]] antennas.tcl]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -sequence sizeup,swap -verbose
detailed_placement
global_route -end_incremental

# The antenna repair comes last, because its checks leave the estimator with
# nets to update, and repair_timing refuses to start after them (EST-0104).
pfb_slice::repair_antennas_in_regions grt_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
