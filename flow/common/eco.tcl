# Timing ECO on the routed database, ahead of the fillers

source [file join [file dirname [info script]] util.tcl]

# Net names
# The slice's scan-enable tree gives each branch net its buffer's name, which
# a flat netlist can't hold and which breaks the parasitics' name map. Such a
# net takes the name with _out added.
set renamed 0
foreach net [[pfb::block] getNets] {
  if {[[pfb::block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
    incr renamed
  }
}
utl::info FLW 71 "$renamed nets renamed apart from their cells"

# Extracted parasitics
# Placement parasitics hid the long voter nets: on the routed slice an input
# port buffer (buf_1) drove 0.38 pF with a 2.4 ns slew. Repair here sees the
# extracted nets.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# Pins of every net before the repair, to find the nets that it touches
proc pfb::net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [[pfb::block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [pfb::net_pins $net]
  }
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,buffer,clone
repair_timing_helper -hold
detailed_placement
check_placement

# Touched nets
# The router keeps every wire that it finds, so each net whose cells were
# added, removed, moved or resized loses its wires and is routed again. A
# net that took over a removed buffer's loads keeps its name, and its old
# wires would join the new ones at an angle (DRT-1010).
set touched {}
# The router also stops (DRT-1010) on the short angled jogs that it left at
# port and SRAM pins, so nets on those pins are routed again too.
foreach net [[pfb::block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set on_macro [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set on_macro 1
    }
  }
  if {$on_macro || ![dict exists $before $name] || [dict get $before $name] ne [pfb::net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 70 "ECO: [llength $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -or_seed 1 -verbose 1 \
  -droute_end_iter 30
if {[check_antennas]} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter 30
}
check_antennas

# Timing of the patched database, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
