# Tracks, routing layers, global-route capacity and fence upkeep of pfb_top

# Tracks on the cells' grid
# The platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get
# 0.48 um in x and 0.42 um in y, which cuts the router's pin access work.
if {[llength [[ord::get_db_block] getTrackGrids]] == 0} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Signal layers
# TopMetal2 carries power only, so signals and the clock stop at TopMetal1.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Global-route capacity
# Metal2 is kept light because it holds every pin access, and the thick
# TopMetal1 loses tracks to the spine's power straps already.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.20
set_global_routing_layer_adjustment Metal5 0.20
set_global_routing_layer_adjustment TopMetal1 0.20

# Buffers into the fences
# Buffers that the floorplan still holds join a fence ahead of global
# placement. One driven from a fenced cell joins that cell's group, and one
# driven from an unfenced cell joins the group of its loads if they all
# share one. Clock buffers and buffers that feed several domains keep no
# group. The fences are emptied ahead of legalisation (place.tcl), so
# buffers added later join none.
proc pfb_top_buffer_group {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} {
    return NULL
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
      return [[$iterm getInst] getGroup]
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  set groups {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set group [[$iterm getInst] getGroup]
      if {$group eq "NULL"} {
        return NULL
      }
      if {[lsearch -exact $groups $group] < 0} {
        lappend groups $group
      }
    }
  }
  if {[llength $groups] == 1} {
    return [lindex $groups 0]
  }
  return NULL
}

proc pfb_top_group_buffers {} {
  set block [ord::get_db_block]
  if {[llength [$block getGroups]] == 0} {
    return
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" ||
          ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set group [pfb_top_buffer_group $inst]
      if {$group ne "NULL"} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 31 "$joined repair buffers joined the fence of their driver or loads"
}
# Port buffers next to their pins
# The global placer leaves some port buffers far from their pins, and the
# detailed placer then drops them wherever a free site is. A port buffer
# outside the spine moves to the point of the spine nearest its pin, from
# where the detailed placer takes it to the closest lane.
proc pfb_top_port_buffers_home {} {
  set block [ord::get_db_block]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pfb_slice"} {
      set box [$inst getBBox]
      if {[$box yMin] == [[$block getCoreArea] yMin]} {
        set south [$box yMax]
      } else {
        set north [$box yMin]
      }
    }
  }
  if {$south eq "" || $north eq ""} {
    return
  }
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $south && $y <= $north} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], $south), $north - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr moved
  }
  if {$moved > 0} {
    utl::info FLW 33 "$moved port buffers moved into the spine next to their pins"
  }
}

pfb_top_port_buffers_home
pfb_top_group_buffers

# Legalisation after global-route repair
# The flow legalises repair's buffers with the default reach of 100 rows,
# and repeaters of long nets over the slices can lie over 450 um from the
# nearest row of the spine or the channel (DPL-0036 on twelve of them at
# 100 rows and again at 450 um). Legalisation may take them to any row.
if {[info commands pfb_top_stock_detailed_placement] eq ""} {
  rename detailed_placement pfb_top_stock_detailed_placement
  proc detailed_placement {args} {
    if {[lsearch -exact $args -max_displacement] < 0} {
      lappend args -max_displacement {3100 2700}
    }
    pfb_top_stock_detailed_placement {*}$args
  }
}

# Incremental global routes
source [file join [file dirname [info script]] .. common congestion_policy.tcl]
pfb::allow_congestion_after_repair

# Setup repair only
# With both corners loaded, the AXI clocks carry the slow corner's latency up
# to their clock gates at the fast corner too. The flow's repair after global
# routing found 394 hold misses of up to 1.25 ns on the AXI slave's
# registers, which a session with the fast corner alone does not show, and
# spent most of its 23 minutes on delay buffers for them (top-groute-7). Hold at the top is left to sign-off, which judges each
# corner alone, as after the tree (clock.tcl).
if {[info commands pfb_top_stock_repair_timing_helper] eq "" && [info commands repair_timing_helper] ne ""} {
  rename repair_timing_helper pfb_top_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    if {[lsearch -exact $args -setup] < 0 && [lsearch -exact $args -hold] < 0} {
      lappend args -setup
    }
    pfb_top_stock_repair_timing_helper {*}$args
  }
}
