# Procedures of a repair on a routed database

namespace eval pfb {}

# Pins, masters and positions of a net's instances: a net whose signature
# changed across a repair has to be routed again
proc pfb::net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc pfb::net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [pfb::net_signature $net]
  }
  return $signatures
}

# Wires of every net that changed since the signatures were taken are
# destroyed, so that the router connects the net again; new nets have none
proc pfb::clear_changed_nets {block signatures} {
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $signatures $name]} continue
    if {[dict get $signatures $name] eq [pfb::net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

proc pfb::instance_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalisation that moves only the cells a repair added or resized: every
# other placed cell is locked around detailed_placement and placed again
# after it. Returns the number of cells left free to move.
proc pfb::legalise_changed {block masters} {
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr free
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $free
}

# Antenna diodes off their nets, and back
# OpenROAD counts a diode's pin as fanout, and sign-off does not. On the
# routed top of run 15 the repair found 5 nets over the fanout limit of 8,
# the worst at 18 with its diodes, buffered them with buf_1 cells that the
# legaliser took up to 1.9 mm away, and sign-off then read -1.17 ns where
# the routed top had read -0.69. The diodes leave their nets for the design
# repair and go back after it. Each goes back to the net of the gate or
# block pin nearest to it on its old net, so that a diode stays with the
# gate it protects when repair puts a buffer between that gate and its
# driver; a diode whose net has no such pin goes back to the net of its old
# name.
proc pfb::detach_diodes {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set nearest ""
      set best ""
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} continue
        set pin [$other getBBox]
        set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      if {$nearest ne ""} {
        set nearest [list [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
      }
      lappend detached [list $iterm [$net getName] $nearest]
      $iterm disconnect
    }
  }
  return $detached
}

proc pfb::attach_diodes {block detached} {
  foreach entry $detached {
    lassign $entry iterm name nearest
    set net NULL
    if {$nearest ne ""} {
      set gate [$block findInst [lindex $nearest 0]]
      if {$gate ne "NULL"} {
        set pin [$gate findITerm [lindex $nearest 1]]
        if {$pin ne "NULL"} {
          set net [$pin getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      utl::error FLW 127 "net $name of a detached antenna diode is gone"
    }
    $iterm connect $net
  }
  return [llength $detached]
}

# Pins over a limit (KIND: slew or capacitance) as report_check_types
# lists them
proc pfb::violator_pins {kind} {
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - name]} {
      lappend pins $name
    }
  }
  return $pins
}

# Drivers of nets over a limit, each to the largest of its family
# A design repair with the diodes off their nets does not see their load: on
# top run 18 it left a buf_1 (wire5491) on a slice input net that drove
# 505.9 fF at sign-off once its diodes were back. Once they are back, the
# driver of every net over its capacitance or slew limit takes the largest
# cell of its family (sg13g2_buf_1 to sg13g2_buf_16, for example), which
# changes no net's pins but its own. A driver that has no larger cell gets
# a buf_8 beside it, which takes the net's loads and its wire: the release
# run's first repair round at the top put a hold delay cell
# (sg13g2_dlygate4sd3_1, hold5925) on a coefficient net to two slices,
# whose wire came back from the router at 316.6 fF against 300 fF at
# sign-off, and the second round could neither size nor buffer it. Returns
# the number of cells resized or buffered.
proc pfb::upsize_overloaded_drivers {} {
  set drivers {}
  foreach kind {capacitance slew} {
    foreach name [pfb::violator_pins $kind] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set inst [$other getInst]
          if {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
            dict set drivers [$inst getName] [list $inst [$pin net]]
          }
        }
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set index 0
  foreach {name driver} $drivers {
    lassign $driver inst sta_net
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master - family size]} continue
    set best $size
    foreach lib_cell [get_lib_cells -quiet ${family}_*] {
      set cell [get_name $lib_cell]
      if {[regexp "^${family}_(\[0-9\]+)\$" $cell - other] && $other > $best} {
        set best $other
      }
    }
    if {$best > $size} {
      replace_cell [$inst getName] ${family}_$best
      utl::info FLW 129 "$name: $master to ${family}_$best for a net over its limit"
      incr resized
      continue
    }
    if {[llength [[sta::sta_to_db_net $sta_net] getBTerms]] != 0} continue
    lassign [$inst getLocation] x y
    while {[$block findInst eco_load_buffer_[incr index]] ne "NULL"} {}
    insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name eco_load_buffer_$index \
      -net_name eco_load_net_$index -net $sta_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 142 "$name: $master has no larger cell, buf_8 beside it for a net over its limit"
    incr resized
  }
  if {$index > 0} {
    global_connect
  }
  return $resized
}

# Weak drivers at their largest size
# Sizing cannot help a driver that has no larger twin (an xnor2_1 or an
# o21ai_1, for example). On a path with less than SLACK_MAX ns such a driver
# with over 0.5 ns of output slew gets a buf_4 beside it, which takes the
# net's loads and its wire. With SINGLE_LOAD only drivers of one load are
# taken. Returns the number of buffers added.
proc pfb::buffer_weak_drivers {slack_max single_load} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $slack_max] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.5} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set net [sta::sta_to_db_net [$pin net]]
      if {[llength [$net getBTerms]] != 0} continue
      if {$single_load && [llength [$net getITerms]] != 2} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master - family size]} continue
      set larger 0
      foreach lib_cell [get_lib_cells -quiet ${family}_*] {
        set cell [get_name $lib_cell]
        if {[regexp {_([0-9]+)$} $cell - other] && $other > $size} {
          set larger 1
        }
      }
      if {!$larger} {
        dict set drivers [$inst getName] [list $pin $inst]
      }
    }
  }
  set count 0
  set index 0
  foreach {name driver} $drivers {
    lassign $driver pin inst
    lassign [$inst getLocation] x y
    while {[$block findInst eco_weak_buffer_[incr index]] ne "NULL"} {}
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_weak_buffer_$index \
      -net_name eco_weak_net_$index -net [$pin net] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 128 "buffered the output of $name ([[$inst getMaster] getName])"
    incr count
  }
  if {$count > 0} {
    global_connect
  }
  return $count
}

# Routing of a repair's changed nets, an antenna round and the fillers
# With ROUTE set, the router connects the nets that the repair changed, and
# routes again once more after an antenna repair if a net is over the
# ratio. The antenna report is written and the fillers go back in either
# way.
proc pfb::route_and_fill {route drc_report antenna_report} {
  if {$route} {
    set route_args [list -output_drc $drc_report -verbose 1 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1]
    detailed_route {*}$route_args
    if {[check_antennas] && [repair_antennas -allow_congestion]} {
      detailed_route {*}$route_args
    }
  }
  check_antennas -report_file $antenna_report
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
