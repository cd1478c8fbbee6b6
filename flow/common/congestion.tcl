# Horizontal congestion map of a globally routed block, as the router sees it
#
# The router's own map exists only in the session that routed, and its dump
# needs the GUI, so the route is run again here with the flow's settings:
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/common/congestion.tcl
# PFB_DB names the database, PFB_MAP the CSV to write. An error must end the
# session, or the offscreen GUI keeps it waiting.

if {[catch {
  read_db $::env(PFB_DB)
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  gui::set_heatmap Routing Direction Horizontal
  gui::dump_heatmap Routing $::env(PFB_MAP)
} message]} {
  puts "congestion map failed: $message"
  exit 1
}
exit
