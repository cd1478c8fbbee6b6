# pfb_slice global route: layer capacity and domain regions

# Horizontal capacity
# On the 990 um outline the voter nets that cross column b overflowed the
# horizontal layers by about 1,000 in 700 gcells with Metal3 at 0.2 and
# Metal5 at 0.1 (slice-groute-7a), and 30 extra passes did not bring it
# down. Those nets run east-west through column b, below SRAM b, on Metal3
# and Metal5 only. At 0.1 and 0.05 run 7 routed, but with PIPE_STAGES 13,
# whose product halves add 88 voted bits a domain, 65 stayed over in the
# middle of column b (slice-groute-8a), and the router then dropped the clock
# trunk's rule to make room. The router gets nearly all of both layers, and
# the 1,077 um outline gives both 8.8% more tracks than the 990 um one.
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal5 0.0

source [file join [file dirname [info script]] regions.tcl]

# Tie cells at their SRAM pins
# repair_tie_fanout gives each tied SRAM pin its own tie cell, but it runs
# before the SRAMs are placed, and the global placer left 443 of the 666 over
# 300 um from their pins (slice run 13). Such a net climbs to Metal4 and
# Metal5 with only the SRAM's gate at one end: 289 of the 363 pins over the
# antenna ratio at global route were tied SRAM pins, and the router's diodes
# for those above the column fences stood outside every region. Each tie cell
# goes back to its pin, at the nearest point of its own column, so that a
# short wire reaches the tie cell's diffusion on the lowest layers.
set placed_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getGroup] eq "NULL"} {
    continue
  }
  set loads {}
  foreach output [pfb::signal_iterms $inst OUTPUT] {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] - x y
  $inst setLocation $x $y
  pfb::pull_into_region $inst
  incr placed_ties
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
utl::info FLW 160 "$placed_ties tie cells placed at their SRAM pins"

# Overflow
# With PIPE_STAGES 13 about 60 global-route cells in the middle of column b
# stayed over by one track after 30 extra passes (slice-groute-8a). The
# global routes keep them, the incremental ones after repair too, and the
# detailed router clears them.
source [file join [file dirname [info script]] .. common congestion_policy.tcl]
pfb::allow_congestion_after_repair
