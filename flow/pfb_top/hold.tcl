# pfb_top hold repair on the global routes, fast corner alone

# The session loads the fast corner alone (CORNERS=fast). With both corners
# loaded the AXI clocks carry the slow latency up to their gates (2.30 ns for
# 0.94 at the gate of domain a), and repair chases hold misses of up to
# 1.5 ns that sign-off, one corner at a time, does not see. The repair runs
# before detailed routing: an ECO on the routed top stopped in the router on
# wires that the ECO had not touched (DRT-1010, non-orthogonal wire).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]

# Constraints
# The committed SDC is read again, as sign-off reads it, so that the port
# budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Hold repair
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose

# Legalise the hold buffers
detailed_placement
check_placement -verbose
global_route -end_incremental

global_connect
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
utl::info FLW 82 "hold repair written to 5_1_grt.odb"
