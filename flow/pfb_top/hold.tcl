# pfb_top hold repair on the global routes, fast corner alone

# The session loads the fast corner alone (CORNERS=fast). With both corners
# loaded the AXI clocks carry the slow latency up to their gates (2.30 ns for
# 0.94 at the gate of domain a), and repair chases hold misses of up to
# 1.5 ns that sign-off, one corner at a time, does not see. The repair runs
# before detailed routing: an ECO on the routed top stopped in the router on
# wires that the ECO had not touched (DRT-1010, non-orthogonal wire).
#
# The stage runs once for each mode (HOLD_MODE, hold_mode.tcl), and the
# repair leaves alone the nets whose loads on setup paths at slow
# (hold_keep.tcl) are near a hold miss.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] hold_mode.tcl]

# Constraints
# The committed SDC of the stage's mode is read again, as sign-off reads it,
# so that the port budgets count from the mean clock arrival of the built
# tree.
pfb_top_load_mode 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Hold repair
# The 0.05 ns margin only has to carry hold through detailed routing: the
# routed database is repaired again on its extraction (eco_hold.tcl).
pfb_top_limit_shift_pass
set margin 0.05
lassign [pfb_top_keep_nets $::env(HOLD_KEEP) $margin] kept free
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
pfb_top_release_nets $kept
pfb_top_moved_loads $free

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
utl::info FLW 82 "$::env(HOLD_MODE) hold repair written to 5_1_grt.odb"
