# Shared procedures of the block flows

namespace eval pfb {}

proc pfb::block {} {
  return [ord::get_db_block]
}

proc pfb::microns {dbu} {
  return [expr {double($dbu) / [[pfb::block] getDefUnits]}]
}

proc pfb::dbu {microns} {
  return [expr {round($microns * [[pfb::block] getDefUnits])}]
}

# Macro instance below a hierarchy prefix, such as u_domain_a/
proc pfb::macro_under {prefix} {
  set found {}
  foreach inst [[pfb::block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${prefix}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pfb::macros {} {
  set found {}
  foreach inst [[pfb::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Standard cells below a hierarchy prefix
proc pfb::cells_under {prefix} {
  set found {}
  foreach inst [[pfb::block] getInsts] {
    if {![[$inst getMaster] isBlock] && [string match "${prefix}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Box in microns {x0 y0 x1 y1}
proc pfb::box_of {inst} {
  set box [$inst getBBox]
  return [list [pfb::microns [$box xMin]] [pfb::microns [$box yMin]] \
    [pfb::microns [$box xMax]] [pfb::microns [$box yMax]]]
}

proc pfb::core_box {} {
  set core [[pfb::block] getCoreArea]
  return [list [pfb::microns [$core xMin]] [pfb::microns [$core yMin]] \
    [pfb::microns [$core xMax]] [pfb::microns [$core yMax]]]
}

proc pfb::overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc pfb::grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc pfb::clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] \
    [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# Placement area of a box after the macro keep-outs
proc pfb::free_area {box keepouts} {
  lassign $box x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach keepout $keepouts {
    set area [expr {$area - [pfb::overlap $box $keepout]}]
  }
  return $area
}

# Macro at a lower-left corner and orientation, locked for the rest of the flow
# (odb directly, because place_macro sizes an R270 box unrotated)
proc pfb::put_macro {inst x y orientation} {
  $inst setOrient $orientation
  set box [$inst getBBox]
  set origin [$inst getLocation]
  set origin_x [expr {[lindex $origin 0] + [pfb::dbu $x] - [$box xMin]}]
  set origin_y [expr {[lindex $origin 1] + [pfb::dbu $y] - [$box yMin]}]
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus FIRM
  puts "Macro [$inst getName] $orientation at [pfb::box_of $inst]"
}

# A box less the keep-outs, as few rectangles as horizontal slabs allow
proc pfb::subtract {box keepouts} {
  lassign $box x0 y0 x1 y1
  set touching {}
  foreach keepout $keepouts {
    if {[pfb::overlap $box $keepout] > 0} {
      lappend touching $keepout
    }
  }
  set cuts [list $y0 $y1]
  foreach keepout $touching {
    lassign $keepout - ky0 - ky1
    foreach y [list $ky0 $ky1] {
      if {$y > $y0 && $y < $y1} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set pieces {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set free [list [list $x0 $x1]]
    foreach keepout $touching {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky0 >= $high || $ky1 <= $low} {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span fx0 fx1
        if {$kx1 <= $fx0 || $kx0 >= $fx1} {
          lappend next $span
          continue
        }
        if {$kx0 > $fx0} {
          lappend next [list $fx0 $kx0]
        }
        if {$kx1 < $fx1} {
          lappend next [list $kx1 $fx1]
        }
      }
      set free $next
    }
    foreach span $free {
      lassign $span fx0 fx1
      if {$fx1 - $fx0 < 1.0} {
        continue
      }
      set merged 0
      for {set index 0} {$index < [llength $pieces]} {incr index} {
        lassign [lindex $pieces $index] px0 py0 px1 py1
        if {$px0 == $fx0 && $px1 == $fx1 && $py1 == $low} {
          lset pieces $index [list $px0 $py0 $px1 $high]
          set merged 1
          break
        }
      }
      if {!$merged} {
        lappend pieces [list $fx0 $low $fx1 $high]
      }
    }
  }
  return $pieces
}

# Exclusive fence of one or more rectangles holding the given cells
proc pfb::fence {name boxes cells} {
  set block [pfb::block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [pfb::dbu $x0] [pfb::dbu $y0] [pfb::dbu $x1] [pfb::dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set dbu_boxes [lmap box $boxes {lmap value $box {pfb::dbu $value}}]
  odb::dbStringProperty_create $block pfb_fence_$name $dbu_boxes
  puts "Fence $name: [llength $cells] cells in [llength $boxes] rectangles"
  return $group
}

# Rectangles of a fence in database units, as recorded when it was made. The
# record outlives the region, which is removed before legalisation.
proc pfb::fence_boxes {name} {
  set property [odb::dbStringProperty_find [pfb::block] pfb_fence_$name]
  if {$property eq "NULL"} {
    error "no record of fence $name in the database"
  }
  return [$property getValue]
}

# Group of a placed cell, or an empty string
proc pfb::group_name {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || $group eq ""} {
    return ""
  }
  return [$group getName]
}

# Groups of the cells that a cell drives, without repeats
proc pfb::load_groups {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [pfb::group_name [$load getInst]]
      if {$name ne "" && $name ni $groups} {
        lappend groups $name
      }
    }
  }
  return $groups
}

# Ports in a row along one die edge, spread evenly between two positions
# (x for the north and south edges, y for east and west), on the track grid
proc pfb::pin_row {ports from to layer {edge south}} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[pfb::block] getDieArea]
  set pitch [expr {($to - $from) / $count}]
  set grid [expr {$edge in {south north} ? 0.48 : 0.42}]
  set index 0
  foreach port $ports {
    set along [expr {round(($from + ($index + 0.5) * $pitch) / $grid) * $grid}]
    switch $edge {
      south {set location [list $along 0.5]}
      north {set location [list $along [expr {[pfb::microns [$die yMax]] - 0.5}]]}
      west {set location [list 0.5 $along]}
      east {set location [list [expr {[pfb::microns [$die xMax]] - 0.5}] $along]}
    }
    set size [expr {$edge in {south north} ? {0.28 1.0} : {1.0 0.28}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Ports of the block whose names match a pattern, in bus order
proc pfb::ports_matching {pattern} {
  set found {}
  foreach bterm [[pfb::block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" \
          && [$bterm getSigType] ne "GROUND"} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Remove every fence before legalisation. The legaliser keeps all other cells
# out of a region even when its group is empty, so with the regions left the
# repair buffers have only the channels and legalisation does not finish. The
# fences steer the global placement, and the floorplan check holds each
# domain's cells to the recorded fence rectangles.
proc pfb::remove_fences {} {
  set block [pfb::block]
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "Fences removed, $released cells released"
}

# Rebuffer cells that repair_timing stacked in series, each the only load of
# the one before and within 5 um of it. Of each such string all but the last
# buffer are returned: the last one keeps the side loads off the path it was
# put on.
proc pfb::stacked_rebuffers {} {
  set block [pfb::block]
  set next [dict create]
  set has_previous [dict create]
  set hop [pfb::dbu 5.0]
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {![string match *rebuffer* [$load getName]] || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $hop} {
      dict set next [$inst getName] [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set found {}
  dict for {name load} $next {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set current $name
    while {[dict exists $next $current]} {
      lappend found $current
      set current [dict get $next $current]
    }
  }
  return $found
}
