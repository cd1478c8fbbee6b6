# Power grid of pfb_top: straps over the slices, spine grid, collector bars and taps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# The flow sources this file twice: as PDN_TCL to define the grids ahead of
# its own pdngen, and as POST_PDN_TCL to draw what pdngen can't.
set vdd_net [$block findNet VDD]
set grid_built [expr {$vdd_net ne "NULL" && [llength [$vdd_net getSWires]] > 0}]

# Strap pattern of the slices
# The top straps sit directly over the slice TopMetal1 straps, so their
# pitch and offset are read from the slice abstract, and both slice
# columns must fall on the same pitch.
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "pfb_slice"} {
    lappend slices $inst
  } elseif {[$master getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set slice_master [[lindex $slices 0] getMaster]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

foreach net {VDD VSS} {
  set centers($net) {}
  set slice_straps($net) {}
  foreach pin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[$box getTechLayer] eq $top_metal1} {
        lappend centers($net) [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend slice_straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set centers($net) [lsort -integer -unique $centers($net)]
}
set pitch [expr {[lindex $centers(VDD) 1] - [lindex $centers(VDD) 0]}]
foreach net {VDD VSS} {
  foreach left [lrange $centers($net) 0 end-1] right [lrange $centers($net) 1 end] {
    if {$right - $left != $pitch} {
      utl::error FLW 11 "slice $net straps are not on one pitch ($left, $right)"
    }
  }
}

set slice_x {}
foreach inst $slices {
  lappend slice_x [lindex [$inst getLocation] 0]
}
set slice_x [lsort -integer -unique $slice_x]
# The east column may stand up to a site short of whole pitches, so that the
# slice pins stay on the 0.48 um tracks (see floorplan.tcl).
set column_offset [expr {([lindex $slice_x 1] - [lindex $slice_x 0]) % $pitch}]
if {[llength $slice_x] != 2 || ($column_offset != 0 && $pitch - $column_offset > 480)} {
  utl::error FLW 12 "slice columns at $slice_x are not a whole number of strap pitches apart ($pitch)"
}

# First strap centre of each net at or east of the core edge
foreach net {VDD VSS} {
  set first [expr {[lindex $slice_x 0] + [lindex $centers($net) 0]}]
  while {$first - $pitch >= [$core xMin]} {
    set first [expr {$first - $pitch}]
  }
  set first_center($net) $first
}
set pitch_um [expr {$pitch / double($dbu)}]
set spine_strap 6.0
# Each top strap lies over a slice strap of its net, stitched to it along its
# whole length. With 10 um straps the 4 um slice strap below a north VSS tap
# carried 32.19 mA against its 30 mA limit in sign-off's IR solution
# (top-final-15, check_em). The straps were widened to 16 um on the reading
# that the two straps share the current by conductance; top-final-18 then
# read 33.59 mA, so that reading was wrong and the slice's own straps are
# the open item. The 16 um straps stay, since top run 19 was built on them.
set top_strap 16.0

if {!$grid_built} {
  # Rows under the store
  # The rows ran on under the SRAMs, and with them the Metal1 rails and
  # their via stacks to TopMetal1, which met the SRAMs' own Metal1 (27,037
  # faults at sign-off on a routed top). The rows are cut there now, ahead of
  # the grid, with the macro grid's halo.
  #
  # The floorplan gives each store SRAM a halo over the strip above it (its
  # shadow) and none on its other sides. cut_rows takes an instance's halo
  # in place of its own 4 um: rows then ran up to the SRAMs' edges, and the
  # kit's DRC found 69 M1.b, 42 NW.b, 23 NBL.d and one NBL.b error where
  # cells stood against them (top-final-15). A 4 um halo on every side
  # changed the macro grid, and the router then held over 600 violations
  # over SRAM b (top run 16). With the halos lifted for cut_rows, the rows
  # ran on through the shadows, whose Metal1 rails and via stacks to
  # TopMetal1 took the tracks that lead round SRAM a: the first global route
  # overflowed there (21 gcells, run 17; none in run 16). So cut_rows now
  # sees a halo of 4 um on the sides and bottom and the shadow on top, the
  # grid is built with no halo, and the shadow halos are put back once the
  # grid is built.
  set ::pfb_top_sram_halos {}
  set keep [expr {round(4.0 * $dbu)}]
  set cut_boxes {}
  foreach sram $srams {
    set halo [$sram getHalo]
    set above $keep
    if {$halo ne "NULL"} {
      lappend ::pfb_top_sram_halos [list [$sram getName] [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
      set above [expr {max($keep, [$halo yMax])}]
      odb::dbBox_destroy $halo
    }
    odb::dbBox_create $sram $keep $keep $keep $above
    set box [$sram getBBox]
    lappend cut_boxes [list [$sram getName] [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $above}]]
  }
  cut_rows -halo_width_x 4 -halo_width_y 4
  foreach sram $srams {
    odb::dbBox_destroy [$sram getHalo]
  }

  # No row may come within 4 um of an SRAM's sides or bottom, or into its
  # shadow
  set tolerance [expr {round(0.1 * $dbu)}]
  foreach cut $cut_boxes {
    lassign $cut name x1 y1 x2 y2
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x2 - $tolerance && [$rbox xMax] > $x1 + $tolerance &&
          [$rbox yMin] < $y2 - $tolerance && [$rbox yMax] > $y1 + $tolerance} {
        utl::error FLW 19 "row [$row getName] comes within 4 um of $name or into its shadow"
      }
    }
  }

  # Supply connections
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Spine grid
  # TopMetal1 straps under the future TopMetal2 straps feed the Metal1
  # rails. pdngen cuts them where a slice holds TopMetal1.
  set offset [expr {($first_center(VDD) - [$core xMin]) / double($dbu) - $spine_strap / 2}]
  set starts [expr {$first_center(VDD) < $first_center(VSS) ? "POWER" : "GROUND"}]
  set spacing [expr {abs($first_center(VSS) - $first_center(VDD)) / double($dbu) - $spine_strap}]
  if {$starts eq "GROUND"} {
    set offset [expr {($first_center(VSS) - [$core xMin]) / double($dbu) - $spine_strap / 2}]
  }
  utl::info FLW 13 "straps every $pitch_um um, first VDD at\
 [expr {$first_center(VDD) / double($dbu)}] um, first VSS at [expr {$first_center(VSS) / double($dbu)}] um"
  define_pdn_grid -name core -voltage_domains CORE -starts_with $starts
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $spine_strap -pitch $pitch_um \
    -spacing $spacing -offset $offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # Coefficient store
  # The SRAM supply pins run north-south on Metal4, VDD! in the lower third
  # and VDDARRAY! above it, so Metal5 straps every 40 um catch both. At every
  # 20 um they took 30% of Metal5 over the SRAMs, where Metal1 to Metal4 are
  # blocked, and the global router overflowed there.
  define_pdn_grid -macro -name store \
    -cells [lsort -unique [lmap inst $srams {[$inst getMaster] getName}]] \
    -grid_over_boundary -halo {4 4}
  add_pdn_stripe -grid store -layer Metal5 -width 3.0 -pitch 40.0 -offset 4.0
  add_pdn_connect -grid store -layers {Metal4 Metal5}
  add_pdn_connect -grid store -layers {Metal5 TopMetal1}
  return
}

# TopMetal2 straps, collector bars and taps
# pdngen lays stripes only in a layer's preferred direction, and TopMetal2
# prefers east-west, so these are drawn here. Each margin carries two
# TopMetal1 bars, and the rail with three taps on that edge takes the outer
# one. A strap runs from its own bar in the south margin to its own bar in
# the north margin, with a TopVia2 array wherever it crosses TopMetal1 of
# its net.
set bar_width [expr {round(18.0 * $dbu)}]
set bar_gap [expr {round(2.6 * $dbu)}]
set north_outer_top [expr {[$die yMax] - round(3.0 * $dbu)}]
set north_inner_bottom [expr {[$core yMax] + round(3.0 * $dbu)}]
set south_outer_bottom [expr {[$die yMin] + round(3.0 * $dbu)}]
set south_inner_top [expr {[$core yMin] - round(3.0 * $dbu)}]
if {$north_outer_top - $north_inner_bottom < 2 * $bar_width + $bar_gap ||
    $south_inner_top - $south_outer_bottom < 2 * $bar_width + $bar_gap} {
  utl::error FLW 14 "the north and south margins are too narrow for two collector bars"
}
set bar(north,VDD) [list [expr {$north_outer_top - $bar_width}] $north_outer_top]
set bar(north,VSS) [list $north_inner_bottom [expr {$north_inner_bottom + $bar_width}]]
set bar(south,VSS) [list $south_outer_bottom [expr {$south_outer_bottom + $bar_width}]]
set bar(south,VDD) [list [expr {$south_inner_top - $bar_width}] $south_inner_top]
set tap_order(north) {VDD VSS VDD VSS VDD}
set tap_order(south) {VSS VDD VSS VDD VSS}

proc collector_via {block tech width height} {
  set cut 900
  set spacing 1060
  set enclosure 500
  set columns [expr {($width - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set rows [expr {($height - 2 * $enclosure + $spacing) / ($cut + $spacing)}]
  set name top_via2_${columns}x${rows}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    foreach side {XBottom YBottom XTop YTop} {
      $params set${side}Enclosure $enclosure
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  return [list $via [expr {$rows * $columns}]]
}

proc overlap {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [list [expr {max($x1, $u1)}] [expr {max($y1, $v1)}] \
    [expr {min($x2, $u2)}] [expr {min($y2, $v2)}]]
}

# Strap and tap positions of both rails
# Taps sit at a tenth, three tenths and so on of the die width, on the
# nearest strap of their rail. A tap is 20 um of TopMetal2 from the die edge
# over the whole of its own bar, with 90 TopVia2 cuts into the bar, and all
# of it is the pin. A 10 um tap with a 3 um pin stub between the outer bar
# and the die edge left the three north VDD pins unconnected in the IR
# solver (top-final-8), which fed the whole of VDD from the two south taps.
set half_strap [expr {round($top_strap * $dbu / 2)}]
set half_tap [expr {round(10.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set strap_centers($net_name) {}
  for {set center $first_center($net_name)} {$center + $half_strap <= [$core xMax]} {incr center $pitch} {
    lappend strap_centers($net_name) $center
  }
}
foreach edge {north south} {
  foreach net_name $tap_order($edge) index {0 1 2 3 4} {
    set target [expr {[$die xMin] + ([$die xMax] - [$die xMin]) * (2 * $index + 1) / 10}]
    set best {}
    foreach center $strap_centers($net_name) {
      if {$best eq "" || abs($center - $target) < abs($best - $target)} {
        set best $center
      }
    }
    lassign $bar($edge,$net_name) bottom top
    if {$edge eq "north"} {
      set tap($edge,$net_name,$index) [list [expr {$best - $half_tap}] $bottom [expr {$best + $half_tap}] [$die yMax]]
    } else {
      set tap($edge,$net_name,$index) [list [expr {$best - $half_tap}] [$die yMin] [expr {$best + $half_tap}] $top]
    }
  }
}

# TopMetal2 shapes of each rail that cross the margins
foreach net_name {VDD VSS} {
  set crossing($net_name) {}
  foreach center $strap_centers($net_name) {
    lappend crossing($net_name) [list [expr {$center - $half_strap}] [lindex $bar(south,$net_name) 0] \
      [expr {$center + $half_strap}] [lindex $bar(north,$net_name) 1]]
  }
}
foreach name [array names tap] {
  lappend crossing([lindex [split $name ,] 1]) $tap($name)
}

set min_overlap [expr {round(1.9 * $dbu)}]
set clearance [expr {round(5.0 * $dbu)}]
set bar_inset [expr {round(1.0 * $dbu)}]
# A cover's cuts stand 0.6 um further in, so that they keep TV2.b to the
# arrays of the straps and taps that it abuts.
set via_margin [expr {round(0.6 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]

  # TopMetal1 of this net: spine straps, slice straps and bars
  set lower {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} {
        lappend lower [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst $slices {
    lassign [$inst getLocation] inst_x inst_y
    set flipped [expr {[$inst getOrient] eq "MX"}]
    set height [$slice_master getHeight]
    foreach strap $slice_straps($net_name) {
      lassign $strap x1 y1 x2 y2
      if {$flipped} {
        lappend lower [list [expr {$inst_x + $x1}] [expr {$inst_y + $height - $y2}] \
          [expr {$inst_x + $x2}] [expr {$inst_y + $height - $y1}]]
      } else {
        lappend lower [list [expr {$inst_x + $x1}] [expr {$inst_y + $y1}] \
          [expr {$inst_x + $x2}] [expr {$inst_y + $y2}]]
      }
    }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach edge {north south} {
    lassign $bar($edge,$net_name) bottom top
    odb::dbSBox_create $swire $top_metal1 [$core xMin] $bottom [$core xMax] $top STRIPE
    lappend lower [list [$core xMin] $bottom [$core xMax] $top]
  }

  # Straps
  # A strap that ends in a tap reaches its bar through the tap's own array.
  set tapped_bars {}
  foreach name [array names tap *,$net_name,*] {
    lassign $tap($name) x1 y1 x2 y2
    set edge [lindex [split $name ,] 0]
    lappend tapped_bars [expr {($x1 + $x2) / 2}],[lindex $bar($edge,$net_name) 0]
  }
  set via_count 0
  foreach center $strap_centers($net_name) {
    set strap [list [expr {$center - $half_strap}] [lindex $bar(south,$net_name) 0] \
      [expr {$center + $half_strap}] [lindex $bar(north,$net_name) 1]]
    odb::dbSBox_create $swire $top_metal2 {*}$strap STRIPE
    foreach shape $lower {
      if {[lsearch -exact $tapped_bars $center,[lindex $shape 1]] >= 0} {
        continue
      }
      lassign [overlap $strap $shape] x1 y1 x2 y2
      if {$x2 - $x1 >= $min_overlap && $y2 - $y1 >= $min_overlap} {
        lassign [collector_via $block $tech [expr {$x2 - $x1}] [expr {$y2 - $y1}]] via cuts
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        incr via_count $cuts
      }
    }
  }

  # TopMetal2 over the bars
  # Each bar gets TopMetal2 of its own, stitched down, wherever no TopMetal2
  # of the other rail crosses it, which takes the bar's resistance to about
  # 40% where it is covered. The covers stand 1 um in from the facing edges
  # of the two bars of a margin, so that the two rails' covers are 5.4 um
  # apart along their whole run (TM2.bR), and 5 um from the other rail's
  # straps and taps.
  foreach edge {north south} {
    lassign $bar($edge,$net_name) bottom top
    set cover_bottom $bottom
    set cover_top $top
    if {$net_name eq "VDD"} {
      set cover_bottom [expr {$bottom + $bar_inset}]
    } else {
      set cover_top [expr {$top - $bar_inset}]
    }
    set blocked {}
    foreach shape $crossing($other) {
      lassign $shape x1 y1 x2 y2
      if {$y1 < $cover_top && $y2 > $cover_bottom} {
        lappend blocked [list [expr {$x1 - $clearance}] [expr {$x2 + $clearance}]]
      }
    }
    foreach shape $crossing($net_name) {
      lassign $shape x1 y1 x2 y2
      if {$y1 < $cover_top && $y2 > $cover_bottom} {
        lappend blocked [list $x1 $x2]
      }
    }
    set position [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span low high
      if {$low - $position - 2 * $via_margin >= $min_overlap} {
        set piece [list $position $cover_bottom $low $cover_top]
        odb::dbSBox_create $swire $top_metal2 {*}$piece STRIPE
        lassign [collector_via $block $tech [expr {$low - $position - 2 * $via_margin}] [expr {$cover_top - $cover_bottom}]] via cuts
        odb::dbSBox_create $swire $via [expr {($position + $low) / 2}] [expr {($cover_bottom + $cover_top) / 2}] STRIPE
        incr via_count $cuts
      }
      set position [expr {max($position, $high)}]
    }
    if {[$core xMax] - $position - 2 * $via_margin >= $min_overlap} {
      odb::dbSBox_create $swire $top_metal2 $position $cover_bottom [$core xMax] $cover_top STRIPE
      lassign [collector_via $block $tech [expr {[$core xMax] - $position - 2 * $via_margin}] [expr {$cover_top - $cover_bottom}]] via cuts
      odb::dbSBox_create $swire $via [expr {($position + [$core xMax]) / 2}] [expr {($cover_bottom + $cover_top) / 2}] STRIPE
      incr via_count $cuts
    }
  }
  utl::info FLW 16 "$net_name: [llength $strap_centers($net_name)] TopMetal2 straps, $via_count TopVia2 cuts"

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]

  # Taps
  foreach edge {north south} {
    foreach index {0 1 2 3 4} {
      if {![info exists tap($edge,$net_name,$index)]} {
        continue
      }
      lassign $tap($edge,$net_name,$index) x1 y1 x2 y2
      odb::dbSBox_create $swire $top_metal2 $x1 $y1 $x2 $y2 STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      lassign $bar($edge,$net_name) bottom top
      lassign [collector_via $block $tech [expr {$x2 - $x1}] [expr {$top - $bottom}]] via cuts
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($bottom + $top) / 2}] STRIPE
      utl::info FLW 15 "tap $net_name on the $edge edge at x [format %.2f [expr {($x1 + $x2) / 2.0 / $dbu}]] um,\
 [format %.1f [expr {($x2 - $x1) / double($dbu)}]] um wide, $cuts TopVia2 cuts into its bar"
    }
  }
}

# Store SRAM halos back, once the grid is built
if {$grid_built && [info exists ::pfb_top_sram_halos]} {
  foreach halo $::pfb_top_sram_halos {
    lassign $halo name x0 y0 x1 y1
    odb::dbBox_create [$block findInst $name] $x0 $y0 $x1 $y1
  }
  utl::info FLW 18 "[llength $::pfb_top_sram_halos] store SRAM halos put back after the grid"
  unset ::pfb_top_sram_halos
}
