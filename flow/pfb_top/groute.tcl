# pfb_top global route: repair again after the last legalisation

source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. common diodes.tcl]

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

# Repair after the last legalisation
# The flow legalises after its last repair, and its antenna repair adds
# diodes after that, so the wires to the displaced repeaters and the diodes'
# load are never repaired. One more repair_design on the new routes, with the
# flow's margins, takes the slew and capacitance misses that they leave. It
# does not bring the repeaters back. A second round only buffered nets whose
# antenna diodes count as fanout (48 buffers in 10 nets), which sign-off does
# not count, and cost 0.25 ns of setup.
estimate_parasitics -global_routing
utl::info FLW 60 "[llength [pfb_top_far_repeaters 100.0]] repeaters over 100 um off their nets"
report_worst_slack -max -digits 3

# The repair runs ahead of the incremental session, in the flow's own order.
# Inside it (-start_incremental first), the resizer rerouted every net it
# touched with the router's congestion iterations: on the placement of top
# runs 17 and 18, whose first route left 16 to 21 gcells over, the repair
# took about 12 minutes and the route stopped on congestion (GRT-0232).
repair_design_helper
global_route -start_incremental
detailed_placement
# Diodes at the slices' and the store SRAMs' pins (diodes.tcl), joined by
# the incremental route
pfb::add_block_pin_diodes pin_diode
global_route -end_incremental

estimate_parasitics -global_routing
utl::info FLW 61 "[llength [pfb_top_far_repeaters 100.0]] repeaters over 100 um off their nets after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
