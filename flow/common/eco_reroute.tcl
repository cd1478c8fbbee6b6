# Nets left open by routing, routed again

# In the top's first repair trial the router left five nets of the clock
# trunk open without a violation, and in slice run 13 the clock pin's net:
# their extracted networks no longer reached every pin. The nets that
# spef_opens.py lists lose their wires and are routed again from their
# guides. ECO_INPUT and ECO_INPUT_SDC name the database, which is written
# back in place.
set input $::env(ECO_INPUT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input $::env(ECO_INPUT_SDC)

set block [ord::get_db_block]
set fp [open $::env(ECO_OPENS)]
set names [split [string trim [read $fp]] "\n"]
close $fp
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 95 "open net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 96 "[llength $names] open nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $input]_reroute_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1

orfs_write_db $::env(RESULTS_DIR)/$input
utl::info FLW 97 "rerouted database written to $input"
