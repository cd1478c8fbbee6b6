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
# The design is therefore routed afresh here, repaired on that route
# (slew and capacitance with the flow's margins, then setup), legalised in
# the domain regions and routed afresh once more for the stage's figures.
# The flow's own repairs leave the repeaters that legalisation moved, and
# the diodes, unrepaired; the repair here takes them too. On trial 1's tree
# database the stage so ended at -0.904 ns instead of -3.253 ns (trial 4).
# A fresh route is not stable: on trial 5's placement, with the critical
# tenth of the nets routed first, the first fresh route read -0.714 ns and
# the second, after the repair and 35 cells pulled into their regions by up
# to 1,164 um, -9.008 ns.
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

repair_design_helper
repair_timing_helper
detailed_placement

global_route {*}$route_arguments
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
utl::info FLW 61 "[llength [pfb_top_far_repeaters 100.0]] repeaters over 100 um off their nets after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
