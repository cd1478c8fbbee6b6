# pfb_top antenna round on the repaired routed database, after its last route

# The open-net check (reroute_opens.sh) routes again every net that the
# extraction finds open, and it runs after the hold stage's own antenna
# round: on top-final-19 it routed the clock trunk net clock_trunk_middle_out
# again, and sign-off found that net over the antenna ratio. This stage
# checks the database as the last route left it and, for each net over the
# ratio, adds diodes and routes the net again. eco.sh runs the open-net
# check once more after it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_final.sdc
source [file join [file dirname [info script]] setup.tcl]

set violations [check_antennas]
utl::info FLW 135 "$violations nets over the antenna ratio after the last route"
if {$violations > 0} {
  remove_fillers
  global_route -start_incremental
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_antenna_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1]
  if {[repair_antennas -allow_congestion]} {
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
  utl::info FLW 136 "antenna-repaired top written to 6_eco.odb"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco_final.log
