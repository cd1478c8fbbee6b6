# pfb_top hold repair on the repaired routed database, fast corner alone

# The global route's hold stage (hold.tcl) works on estimated clock trees.
# The router's detours and the setup repair on the routed database then move
# the trees' arrivals: on top run 18 the sample capture flops of domain a
# were clocked 0.235 ns after the reference pin of the input budget at the
# fast corner, and 27 input paths missed hold at sign-off by up to
# 0.060 ns, where the hold stage had left +0.053 ns. This stage repairs hold
# on the database that the setup repair wrote (6_eco.odb), on its
# extraction at the fast corner as sign-off reads it (0.88 times the
# capacitance, eco_extract.tcl), in a session with the fast corner alone
# (CORNERS=fast, see hold.tcl), and routes only the nets that it changed.
#
# The margin is 0.15 ns, not the hold stage's 0.05: the port budgets count
# from the register clock pin nearest the mean clock arrival, and with the
# fast corner alone loaded that pin is another than sign-off's, which
# chooses it over all corners (top run 18: u_domain_a/u_axi_divider/
# axi_phase_q at 1.253 ns here, u_domain_b/u_sample_capture/
# capture_data_q[60] at 1.153 ns at sign-off). The session read +0.040 ns
# on the input path where sign-off read -0.060 ns.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_final.sdc
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco_fast.spef
report_worst_slack -min -digits 3
report_tns -min -digits 3

source [file join [file dirname [info script]] .. common eco.tcl]
set block [ord::get_db_block]
set before [pfb::net_signatures $block]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.15 -verbose
detailed_placement
check_placement -verbose
global_connect
set changed [pfb::clear_changed_nets $block $before]
utl::info FLW 130 "$changed routed nets changed by the hold repair"
global_route -end_incremental
report_worst_slack -min -digits 3
report_tns -min -digits 3

pfb::route_and_fill [expr {$changed > 0}] $::env(REPORTS_DIR)/6_eco_hold_drc.rpt \
  $::env(REPORTS_DIR)/drt_antennas_eco_hold.log

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
utl::info FLW 131 "hold-repaired top written to 6_eco.odb"
