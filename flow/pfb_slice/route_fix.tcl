# pfb_slice: the router's last violations, routed again

# The router can hold a few violations for many passes around the clock
# gates of the queue by the port edge (runs 8 and 13). Starting from the
# router's own database, every signal net of a violation in its report and
# every clock gate's root net lose their wires, and the router routes them
# again from their guides. Nets still over the antenna ratio get one more
# diode round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. common router_report.tcl]
set_propagated_clock [all_clocks]

lassign [pfb::router_report_nets $::env(REPORTS_DIR)/5_route_dr_drc.rpt] violations names
utl::info FLW 111 "$violations violations in the router's report, on [llength $names] nets"

# Clock gates' root nets
# The detailed route's setup (route.tcl) gives every clock gate root the
# default rule. In run 13, where they kept the tree builder's double
# spacing, this stage's first form routed again only the two nets of the
# router's report, and the router moved the conflict to the next gate root.
# Every gate root is routed again here with the nets of the report, and any
# root still on a rule takes the default one.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match clknet_0_clock_gate_* [$net getName]]} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    lappend names [$net getName]
  }
}
set names [lsort -unique $names]
utl::info FLW 114 "[llength $names] nets to route again, the clock gate roots among them"

# Routing, then one more antenna round for what the router's round left
set antennas [check_antennas]
utl::info FLW 115 "$antennas nets over the antenna ratio"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -drc_report_iter_step 5]
utl::info FLW 113 "[pfb::clear_wires $names] nets routed again"
detailed_route {*}$route_args
if {[check_antennas] && [repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_fix.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
