# pfb_slice global route: sizing round after the last legalisation, and the
# SRAM pins' antenna diodes

source $::env(PFB_SETUP)
source [file join [file dirname [info script]] .. common diodes.tcl]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -sequence sizeup,swap -verbose
detailed_placement
# Diodes at the SRAMs' pins (diodes.tcl), joined by the incremental route
pfb::add_block_pin_diodes pin_diode
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
