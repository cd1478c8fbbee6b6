# pfb_top global route: repair again after the last legalisation

source [file join [file dirname [info script]] .. common util.tcl]

# Repeaters far off their nets
# Repair puts repeaters of the long spine nets along their global routes,
# which run over the slices, where there are no rows. Legalisation then
# takes them to the nearest free row, up to a millimetre off (top-final-8),
# and each leaves two long wires behind it. A repeater counts as far off
# when the way from its driver through it to its loads is 100 um longer than
# the straight way.
proc pfb_top_far_repeaters {limit} {
  set far {}
  foreach inst [[pfb::block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"
        || [[$input getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set source {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getBBox]
      }
    }
    foreach bterm [[$input getNet] getBTerms] {
      set source [$bterm getBBox]
    }
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getBBox]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend sinks [$bterm getBBox]
    }
    if {$source eq {} || [llength $sinks] == 0} {
      continue
    }
    set sink_x 0
    set sink_y 0
    foreach box $sinks {
      set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2}]
      set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set sink_x [expr {$sink_x / [llength $sinks]}]
    set sink_y [expr {$sink_y / [llength $sinks]}]
    set source_x [expr {([$source xMin] + [$source xMax]) / 2}]
    set source_y [expr {([$source yMin] + [$source yMax]) / 2}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set detour [expr {abs($x - $source_x) + abs($y - $source_y) + abs($sink_x - $x) + abs($sink_y - $y)
                      - abs($sink_x - $source_x) - abs($sink_y - $source_y)}]
    if {[pfb::microns $detour] > $limit} {
      lappend far [$inst getName]
    }
  }
  return $far
}

# Repair on a fresh route
# The flow repairs on its first route and then routes the changed nets
# incrementally in a spine that is already full, and the router takes some
# of them far out of their way, round a slice through the die margins or
# through the other bands. On top trial 1 the flow's last incremental route
# read -3.524 ns where a fresh route of the same database read -1.105 ns.
# The design is therefore routed afresh here and repaired on that route
# (slew and capacitance with the flow's margins, then setup). The flow's own
# repairs leave the repeaters that legalisation moved, and the diodes,
# unrepaired; the repair here takes them too. On trial 1's tree database
# the stage so ended at -0.904 ns instead of -3.253 ns (trial 4).
# After each repair only the nets that it and the legaliser changed are
# routed again, and every other net keeps the route that the repair timed.
# A second fresh route of the whole design, as the stage ran up to top TMR
# trial 9, moved near-critical endpoints by up to 0.26 ns from the repair's
# figures (+0.003 to -0.034 ns on trial 8, +0.079 to -0.180 ns on trial 9),
# and on trial 5 to -9.008 ns. The legaliser still moves the repair's cells
# into their regions, by up to 79 um on trial 10, and their nets then read
# worse than the repair saw (+0.079 to -0.107 ns). So the repair runs again
# on the new routes, up to three rounds, until no endpoint fails.
set route_arguments [concat [lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -verbose] \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_fresh.rpt]
estimate_parasitics -global_routing
utl::info FLW 60 "[llength [pfb_top_far_repeaters 100.0]] repeaters over 100 um off their nets"
report_worst_slack -max -digits 3

global_route {*}$route_arguments
estimate_parasitics -global_routing
utl::info FLW 62 "fresh route"
report_worst_slack -max -digits 3
report_tns -digits 3

# Every endpoint inside the setup margin is repaired here, not the worst
# tenth as in the flow's own stages. On top TMR trials 6 and 8 this repair
# worked on 7 of the 78 endpoints inside the 0.1 ns margin and left 27
# there; on trial 9 it left 1.
set ::env(TNS_END_PERCENT) 100
for {set round 1} {$round <= 3} {incr round} {
  repair_design_helper
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 187 [format "repair round %d: worst setup slack %.3f ns" $round $slack]
  if {$slack >= 0.0} {
    break
  }
}
write_guides $::env(RESULTS_DIR)/route.guide
utl::info FLW 61 "[llength [pfb_top_far_repeaters 100.0]] repeaters over 100 um off their nets after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
