# pfb_top repair on the routed database, slow corner alone

# The router detours nets around crowded spots, so some nets come out far
# longer than their global routes. On the routed top of run 9 a register-map
# flop drove 486 fF at a 3.06 ns slew and set the worst setup path. This
# stage repairs slew, capacitance and setup on the extracted parasitics of the
# routed database and routes again only the nets that it changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed database as sign-off reads them, extracted in a
# session of their own (eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/6_eco_before.spef

report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

source [file join [file dirname [info script]] .. common eco.tcl]
set block [ord::get_db_block]
set before [pfb::net_signatures $block]

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Old wires of changed nets go, so that the router connects them again
utl::info FLW 90 "[pfb::clear_changed_nets $block $before] routed nets changed by the repair"

# Nets that the router left in violation are routed again too
source [file join [file dirname [info script]] .. common router_report.tcl]
lassign [pfb::router_report_nets $::env(REPORTS_DIR)/5_route_drc.rpt] violations names
utl::info FLW 92 "$violations router violations on [llength $names] nets,\
 [pfb::clear_wires $names] of them routed again"
global_route -end_incremental

# Route the changed and new nets
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
utl::info FLW 91 "repaired top written to 6_eco.odb"
