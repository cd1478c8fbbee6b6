# pfb_top last electrical repair on the routed database, slow corner alone

# The repair rounds (eco.sh) end with the hold stage, at the fast corner
# alone, whose delay cells are timed there on nets without parasitics. In
# the release run the first round's hold stage put hold5925
# (sg13g2_dlygate4sd3_1) on a coefficient net to two slices; its wire came
# back from the router at 316.6 fF against 300 fF at slow, and the next
# round could not size it. A third full round on that database (top run 26)
# routed 289 nets again and left two slew misses and -0.093 ns of setup
# where the release top had none. This stage changes only what is over a
# limit: on the extraction of the finished database as sign-off reads it
# (eco_extract.tcl), the driver of each net over its slew or capacitance
# limit at slow takes the largest cell of its family, or a buf_8 beside it
# when it has no larger cell (pfb::upsize_overloaded_drivers). Only the
# changed cells are legalised and only the changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco_before.spef

report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators

source [file join [file dirname [info script]] .. common eco.tcl]
set block [ord::get_db_block]
set before [pfb::net_signatures $block]
set masters [pfb::instance_masters $block]

remove_fillers
global_route -start_incremental
# The functional constraints hold scan_en and test_mode, and sign-off
# checks the slew of their trees all the same (eco.tcl)
unset_case_analysis [get_ports {scan_en test_mode}]
set changed_cells [pfb::upsize_overloaded_drivers]
set_case_analysis 0 [get_ports {scan_en test_mode}]
utl::info FLW 143 "$changed_cells drivers upsized or buffered for a net over its limit"
utl::info FLW 144 "[pfb::legalise_changed $block $masters] cells legalised"
check_placement -verbose
set changed [pfb::clear_changed_nets $block $before]
utl::info FLW 145 "$changed routed nets changed by the last repair"
global_route -end_incremental

pfb::route_and_fill [expr {$changed > 0}] $::env(REPORTS_DIR)/6_eco_last_drc.rpt \
  $::env(REPORTS_DIR)/drt_antennas_eco_last.log

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
utl::info FLW 146 "last repair written to 6_eco.odb"
