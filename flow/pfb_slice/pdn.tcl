# pfb_slice power grid

source $::env(PFB_SETUP)

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 strap pitch
# At the top the slices sit side by side with a 30 um channel, and the top's
# TopMetal2 straps run north to south straight above the slice straps of the
# same net. Both slices of a row line up with one top pitch only if the slice
# width plus the channel is a whole number of pitches, so we divide that
# length into equal steps between 70 and 90 um, on the 0.01 um grid so that
# half a step stays on the manufacturing grid (1,230 um into 15 steps of 82 um
# for a 1,200 um slice). One VDD and one VSS strap go in each step.
set die [[pfb::block] getDieArea]
set neighbour_step [expr {[pfb::microns [$die dx]] + 30.0}]
set strap_pitch ""
foreach count [lsort -integer -increasing [list \
    [expr {int($neighbour_step / 80.0)}] [expr {int($neighbour_step / 80.0) + 1}] \
    [expr {int($neighbour_step / 90.0)}] [expr {int($neighbour_step / 90.0) + 1}] \
    [expr {int($neighbour_step / 85.0)}] [expr {int($neighbour_step / 75.0)}] \
    [expr {int($neighbour_step / 70.0)}]]] {
  set pitch [expr {$neighbour_step / $count}]
  set on_grid [expr {abs($pitch * 100.0 - round($pitch * 100.0)) < 1e-6}]
  if {$pitch >= 70.0 && $pitch <= 90.0 && $on_grid} {
    if {$strap_pitch eq "" || abs($pitch - 80.0) < abs($strap_pitch - 80.0)} {
      set strap_pitch $pitch
    }
  }
}
if {$strap_pitch eq ""} {
  error "slice width plus channel ($neighbour_step um) has no whole number of 70 to 90 um steps on the 0.01 um grid"
}
set strap_width 4.0

# Strap offset
# The upright SRAMs have their Metal4 supply pins turned horizontal, so only
# TopMetal1 crosses them. Each needs a VDD strap over its VDD! band (the 47 um
# next to its signal pins) and another over its VDDARRAY! band (the far 84 um).
# We take the first offset on the 0.48 um grid that gives both SRAMs both.
set bands {}
foreach sram [list [pfb::macro_under u_domain_a/] [pfb::macro_under u_domain_c/]] {
  lassign [pfb::box_of $sram] x0 y0 x1 y1
  set inset [expr {$strap_width / 2.0 + 1.0}]
  if {[$sram getOrient] eq "R90"} {
    lappend bands [list [expr {$x1 - 47.0 + $inset}] [expr {$x1 - $inset}]]
    lappend bands [list [expr {$x0 + $inset}] [expr {$x1 - 53.4 - $inset}]]
  } else {
    lappend bands [list [expr {$x0 + $inset}] [expr {$x0 + 47.0 - $inset}]]
    lappend bands [list [expr {$x0 + 53.4 + $inset}] [expr {$x1 - $inset}]]
  }
}
set strap_offset ""
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.48}]} {
  set covered 1
  foreach band $bands {
    lassign $band low high
    set first [expr {ceil(($low - $offset) / $strap_pitch)}]
    if {$offset + $first * $strap_pitch > $high} {
      set covered 0
      break
    }
  }
  if {$covered} {
    set strap_offset $offset
    break
  }
}
if {$strap_offset eq ""} {
  error "no TopMetal1 strap offset reaches both supply bands of the upright SRAMs"
}
puts [format "TopMetal1 straps: pitch %.3f um, first VDD strap centre at %.2f um" \
  $strap_pitch $strap_offset]

# Standard-cell grid
# The TopMetal1 straps feed the Metal1 rails through stacked vias. No Metal5
# straps run over the logic, because the voter fabric needs that layer and the
# rails' drop between straps 41 um apart is well under a millivolt.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -offset [expr {$strap_offset - $strap_width / 2.0}] -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Flat SRAM
# Its supply pins run upright on Metal4. Three Metal5 strap pairs 45 um apart
# cross them, the VDD ones at 10, 55 and 100 um so that the VDD! band (0 to
# 47 um) and the VDDARRAY! band (53 to 137 um) are both reached.
define_pdn_grid -macro -name sram_flat -cells $pfb_slice::sram_master -orient {R0 MX MY R180} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram_flat -layer Metal5 -width 2.0 -pitch 45.0 -spacing 20.5 \
  -offset 9.0 -starts_with POWER
add_pdn_connect -grid sram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid sram_flat -layers {Metal5 TopMetal1}

# Upright SRAMs
# The core grid's TopMetal1 straps cross the turned Metal4 pins directly.
define_pdn_grid -macro -name sram_upright -cells $pfb_slice::sram_master -orient {R90 R270 MXR90 MYR90} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}
