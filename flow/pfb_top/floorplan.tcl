# Floorplan of pfb_top: slices, coefficient store, domain fences, pins and scan flops

source [file join [file dirname [info script]] .. common util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Slices
# The channel between the two columns is the width nearest to 30 um that
# puts the east column a whole number of slice strap pitches from the west
# one, so one top strap pitch serves both columns. The step should also be
# a multiple of 0.48 um, so that the pins of both columns land on
# top-level tracks.
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfb_slice"} {
    dict set slices [string range [$inst getName] end-1 end] $inst
  }
}
if {[lsort [dict keys $slices]] ne {ne nw se sw}} {
  utl::error FLW 1 "expected slices nw, ne, sw and se, found [dict keys $slices]"
}

set slice_master [[dict get $slices nw] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set strap_centers {}
foreach pin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$pin getGeometry] {
    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend strap_centers [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set strap_centers [lsort -integer -unique $strap_centers]
set strap_pitch [expr {([lindex $strap_centers 1] - [lindex $strap_centers 0]) / double($dbu)}]
set column_pitch [expr {round(($slice_width + 30.0) / $strap_pitch) * $strap_pitch}]

# A slice of 1,452 um has 19 strap pitches of 78 um with the channel, 1,482
# um, which is half a site off the 0.48 um grid. The east column then stands
# one half site short of the whole pitches, so that its pins stay on the
# tracks; the top's 16 um TopMetal2 straps still cover its 4 um straps.
set column_pitch [expr {floor($column_pitch / 0.48 + 1e-6) * 0.48}]
set channel [expr {$column_pitch - $slice_width}]
if {abs($channel - 30.0) > 2.0} {
  utl::error FLW 7 "slices $slice_width um wide with straps every $strap_pitch um leave a\
 channel of [format %.2f $channel] um; the slice width must be a whole number of strap\
 pitches less about 30 um"
}

set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set west_x $core_west
set east_x [expr {$west_x + $slice_width + $channel}]
set south_y $core_south
set north_y [expr {$core_north - $slice_height}]
if {$east_x + $slice_width > $core_east + 0.01} {
  utl::error FLW 2 "two slices of $slice_width um and the channel do not fit the core"
}
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set channel_middle [expr {$west_x + $slice_width + $channel / 2}]
if {$spine_high - $spine_low < 200.0} {
  utl::error FLW 3 "the spine is only [expr {$spine_high - $spine_low}] um high"
}

place_macro -macro_name [[dict get $slices nw] getName] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [[dict get $slices ne] getName] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [[dict get $slices sw] getName] -location [list $west_x $south_y] -orientation MX
place_macro -macro_name [[dict get $slices se] getName] -location [list $east_x $south_y] -orientation MX
dict for {position inst} $slices {
  $inst setPlacementStatus FIRM
}

# Rows stop at the slices
# Rows run on in the channels between the slices, and under the store SRAMs
# until the power grid cuts them there.
# The global placer counts a placement blockage, or an empty fence, against
# every fence. The channels so hold no logic, only the port buffers and
# repeaters of the unfenced nets that run down them.
cut_rows

# Spine sections
# Sample capture takes a short section at the west end, the merge and port
# registers a longer one at the east end, and the coefficient store with the
# register map and the AXI slave fills the middle. The slave sat at the west
# end at first, below the AXI read pins, but its requests reach the register
# map on core_clk, and that 2 mm of wire ended the worst placed paths, while
# its own ports have half an AXI period. Each domain's share of synthesized
# cell area is about 6,000 um2 for capture, 82,000 um2 for the store and
# 29,000 um2 for the merge, so sections of 170 and 720 um (each with a 20 um
# port strip) leave the store 2,160 um, and on a 567 um spine every fence is
# near 25% at synthesis.
set lane 20.0
set edge_clearance 6.0
set port_width 20.0
set capture_width 170.0
set merge_width 720.0
set store_west [expr {$core_west + $capture_width + $lane}]
set store_east [expr {$core_east - $merge_width - $lane}]

# Domain bands
# In every section the domains are bands along the spine, a north, b middle
# and c south, so that the voter nets between them run north-south over a
# band or two. With the store section in columns instead, about 1,270 voter
# nets crossed each column boundary east-west, and at its fifth pass the
# global router still overflowed the spine's Metal3 and Metal5 by 71,000.
# The 20 um lanes between bands stay free for clock, repair and transit
# buffers.
set fence_low [expr {$spine_low + $edge_clearance}]
set fence_high [expr {$spine_high - $edge_clearance}]
set band_height [expr {($fence_high - $fence_low - 2 * $lane) / 3}]
foreach domain {a b c} index {0 1 2} {
  set band_high($domain) [expr {$fence_high - $index * ($band_height + $lane)}]
  set band_low($domain) [expr {$band_high($domain) - $band_height}]
}

# Coefficient store
# One SRAM per domain, flat in its own band, pins facing south, at a sixth,
# a half and five sixths of the store section for a, b and c, so that no two
# block Metal1 to Metal4 at the same place along the spine. SRAMs a and c
# sit at the inner edges of their bands. Centred in band a, SRAM a left
# 32 um to the north-west slice's port edge, and the slice's port nets on
# their way east overflowed the global routes there by 35 (top-groute-6);
# at the inner edge the strip is 59 um. The global placer
# does not count a macro inside a fence unless the macro belongs to the
# fence's group, so each SRAM joins its store fence below; without that, the
# placer put the capture logic on top of the SRAMs and legalisation moved
# 4,900 cells by 40 to 120 um.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" &&
      [regexp {^u_domain_([abc])[./]} [$inst getName] -> domain]} {
    dict set srams $domain $inst
  }
}
if {[lsort [dict keys $srams]] ne {a b c}} {
  utl::error FLW 4 "expected one store SRAM in each of u_domain_a, b and c"
}

set sram_master [[dict get $srams a] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
if {$sram_height > $band_height} {
  utl::error FLW 9 "an SRAM of [format %.2f $sram_height] um does not fit a band of\
 [format %.2f $band_height] um"
}
foreach domain {a b c} index {1 3 5} {
  set center [expr {$store_west + ($store_east - $store_west) * $index / 6.0}]
  switch $domain {
    a {set sram_y [snap [expr {$band_low(a) + 0.42}] 0.42]}
    b {set sram_y [snap [expr {$band_low(b) + ($band_height - $sram_height) / 2}] 0.42]}
    c {set sram_y [snap [expr {$band_high(c) - $sram_height - 0.42}] 0.42]}
  }
  pfb::put_macro [dict get $srams $domain] [snap [expr {$center - $sram_width / 2}] 0.48] $sram_y R0
}

# Store SRAM shadows
# The strip between an SRAM's top edge and its band's edge is reached only
# round the SRAM. The placer put AXI registers there, and the tree builder,
# which moves a buffer off a macro to its nearest edge, drove them from below
# store SRAM a (959 ps of clock slew, top-final-8). A halo over the strip keeps
# cells out of it. A placement blockage there would also do, but the global
# placer counts one against every fence and overfills the capture fences.
foreach domain {a b c} {
  set sram [dict get $srams $domain]
  set shadow [expr {round($band_high($domain) * $dbu) - [[$sram getBBox] yMax]}]
  if {$shadow > round(4.0 * $dbu)} {
    odb::dbBox_create $sram 0 0 0 $shadow
  }
}

# Tie cells
# Every flop of the kit has a reset pin, so the synchronous-reset RTL leaves
# about one tie cell per flop. They are split here, ahead of the flow's own
# pass, so that each one joins the fence of the flop that it holds.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$pin
}

# Domain fences
foreach domain {a b c} {
  set fence($domain,capture) [list [list [expr {$core_west + $port_width}] $band_low($domain) \
    [expr {$store_west - $lane}] $band_high($domain)]]
  set fence($domain,store) [list [list $store_west $band_low($domain) $store_east $band_high($domain)]]
  set fence($domain,merge) [list [list [expr {$store_east + $lane}] $band_low($domain) \
    [expr {$core_east - $port_width}] $band_high($domain)]]
}

# Port voters
# The final voters of the single-copy outputs belong to no domain. Left to
# the global placer among the fences, some ended in the die corners, 3 mm
# from their pins, so they get fences of their own at the ends of the spine:
# a 20 um strip at the east end for the output stream, and one at the west
# end, below the AXI read pins, for the AXI responses and axi_phase.
set fence(ports,east) [list [list [expr {$core_east - $port_width}] $fence_low $core_east $fence_high]]
set fence(ports,west) [list [list $core_west $fence_low [expr {$core_west + $port_width}] $fence_high]]

# Fence edges sit on the site and row grid. Each fence's rectangles are also
# kept as a property of the block, because the fences are removed ahead of
# legalisation.
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
proc on_grid {value origin pitch rounding} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$rounding eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $pitch}]
}
foreach name [array names fence] {
  lassign [split $name ,] domain section
  set fence_name [expr {$domain eq "ports" ? "ports_$section" : "domain_${domain}_$section"}]
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType EXCLUSIVE
  set record {}
  foreach box $fence($name) {
    lassign $box x_low y_low x_high y_high
    set x_low [on_grid $x_low $core_west $site_width ceil]
    set x_high [on_grid $x_high $core_west $site_width floor]
    set y_low [on_grid $y_low $core_south $row_height ceil]
    set y_high [on_grid $y_high $core_south $row_height floor]
    set box [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
    odb::dbBox_create $region {*}$box
    lappend record $box
  }
  odb::dbStringProperty_create $block pfb_fence_$fence_name $record
  set group($name) [odb::dbGroup_create $region $fence_name]
  set members($name) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" ||
      ![regexp {^u_domain_([abc])[./](u_[a-z_]+)?} [$inst getName] -> domain unit]} {
    continue
  }
  switch -- $unit {
    u_sample_capture {set section capture}
    u_merge - u_output {set section merge}
    default {set section store}
  }
  $group($domain,$section) addInst $inst
  incr members($domain,$section)
}
dict for {domain sram} $srams {
  $group($domain,store) addInst $sram
}

# A port voter cell joins the strip on the side of the output that it feeds.
# The search runs back from each output through the voter and through any
# buffer that synthesis left at the top.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set side [expr {[string match out_* [$bterm getName]] ? "east" : "west"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isOutputSignal] || [$inst getGroup] ne "NULL" ||
          !([string match u_port_vote/* $name] || [regexp {^sg13g2_buf_} [[$inst getMaster] getName]])} {
        continue
      }
      if {[string match u_port_vote/* $name]} {
        $group(ports,$side) addInst $inst
        incr members(ports,$side)
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}
foreach name [lsort [array names fence]] {
  lassign [split $name ,] domain section
  set fence_name [expr {$domain eq "ports" ? "ports_$section" : "domain_${domain}_$section"}]
  utl::info FLW 5 "fence $fence_name holds $members($name) cells"
}

# Pins
# Samples and test ports enter on the west edge at the spine, the core clock
# and reset in its middle. The output stream leaves on the east edge. AXI
# enters on the north edge: the write channels above the channel between
# the north slices, the read channels at the west end, so that they run
# down the west margin.
proc port_range {name low high} {
  set ports {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend ports [get_ports "${name}\[$bit\]"]
  }
  return $ports
}
set west_north_pins [concat [get_ports {sample0_* sample1_*}] \
  [port_range scan_in 0 11] [port_range scan_out 0 11]]
set west_south_pins [concat [get_ports {sample2_* sample3_*}] \
  [port_range scan_in 12 29] [port_range scan_out 12 29] [get_ports {test_mode scan_en scan_clk}]]
set west_middle_pins [get_ports {clk rst_n}]
set east_pins [get_ports {out_*}]
set north_write_pins [get_ports {s_axi_aw* s_axi_w* s_axi_b* axi_rst_n axi_phase}]
set north_read_pins [get_ports {s_axi_ar* s_axi_r*}]

proc span {low high} {
  return "[format %.2f $low]-[format %.2f $high]"
}
set_io_pin_constraint -pin_names $west_north_pins \
  -region left:[span [expr {$spine_middle + 8}] [expr {$spine_high - 4}]]
set_io_pin_constraint -pin_names $west_middle_pins \
  -region left:[span [expr {$spine_middle - 4}] [expr {$spine_middle + 4}]]
set_io_pin_constraint -pin_names $west_south_pins \
  -region left:[span [expr {$spine_low + 4}] [expr {$spine_middle - 8}]]
set_io_pin_constraint -pin_names $east_pins \
  -region right:[span [expr {$spine_middle - 60}] [expr {$spine_middle + 60}]]
set_io_pin_constraint -pin_names $north_write_pins \
  -region top:[span [expr {$channel_middle - 70}] [expr {$channel_middle + 70}]]
set_io_pin_constraint -pin_names $north_read_pins \
  -region top:[span 4 [expr {$west_x + 100}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Scan flops
# Scan replacement crashes once the power grid exists, so it runs here.
scan_replace

utl::info FLW 6 "slices at x $west_x and $east_x um, channel [format %.2f $channel] um,\
 spine [format %.2f $spine_low] to [format %.2f $spine_high] um"
