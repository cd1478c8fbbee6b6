# Domain regions held through legalisation

namespace eval pfb {}

# A cell with one signal input and one signal output: buffer, inverter,
# delay cell or clock buffer
proc pfb::is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc pfb::has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc pfb::signal_iterms {inst io_type} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
      lappend found $iterm
    }
  }
  return $found
}

# Domain of a cell by its name, else by the group that it already belongs to
proc pfb::domain_of_cell {inst cell_domain group_domain} {
  set domain [{*}$cell_domain $inst]
  if {$domain ne ""} {
    return $domain
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && $group ne ""} {
    return [{*}$group_domain [$group getName]]
  }
  return ""
}

# Domain that a net carries, traced back through repeaters to the first other
# driver. A clock root is itself a repeater on a port of no domain, so where
# the trace ends on such a port, the named repeater nearest to it decides.
proc pfb::source_domain {net cell_domain port_domain group_domain} {
  set nearest ""
  for {set hops 0} {$hops < 100 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set domain [{*}$port_domain [$bterm getName]]
          return [expr {$domain ne "" ? $domain : $nearest}]
        }
      }
      return $nearest
    }
    set domain [pfb::domain_of_cell $driver $cell_domain $group_domain]
    if {![pfb::is_repeater [$driver getMaster]]} {
      return $domain
    }
    if {$domain ne ""} {
      set nearest $domain
    }
    set net [[lindex [pfb::signal_iterms $driver INPUT] 0] getNet]
  }
  return $nearest
}

# Domains of the final sinks of a cell, through any repeaters; an empty
# entry stands for a sink of no domain
proc pfb::sink_domains {inst cell_domain port_domain group_domain} {
  set domains {}
  set pending [list $inst]
  set seen [dict create [$inst getName] 1]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [pfb::signal_iterms $current OUTPUT] {
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          set domain [{*}$port_domain [$bterm getName]]
          if {$domain ni $domains} {
            lappend domains $domain
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        if {[pfb::is_repeater [$load getMaster]]} {
          lappend pending $load
          continue
        }
        set domain [pfb::domain_of_cell $load $cell_domain $group_domain]
        if {$domain ni $domains} {
          lappend domains $domain
        }
      }
    }
  }
  return $domains
}

# Domains whose regions a cell may stand in. A cell carries the copy of its
# own domain, or, for a repeater or a cell outside the domains, the copy that
# its input traces back to; repair names its buffers after the module of the
# net, which says nothing of the copy. The cell may stand in that copy's
# region, or in domain Y's where every final sink is in Y. An antenna diode
# serves the sinks of its net.
proc pfb::allowed_domains {inst cell_domain port_domain group_domain} {
  set outputs [pfb::signal_iterms $inst OUTPUT]
  set inputs [pfb::signal_iterms $inst INPUT]
  if {[llength $outputs] > 0} {
    set sinks [pfb::sink_domains $inst $cell_domain $port_domain $group_domain]
  } else {
    set sinks {}
    foreach input $inputs {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach domain [pfb::sink_domains [$iterm getInst] $cell_domain $port_domain $group_domain] {
            if {$domain ni $sinks} {
              lappend sinks $domain
            }
          }
        }
      }
    }
  }

  set carried {}
  set named [{*}$cell_domain $inst]
  if {$named ne "" && ![pfb::is_repeater [$inst getMaster]]} {
    lappend carried $named
  } else {
    foreach input $inputs {
      set domain [pfb::source_domain [$input getNet] $cell_domain $port_domain $group_domain]
      if {$domain ne "" && $domain ni $carried} {
        lappend carried $domain
      }
    }
  }

  set allowed {}
  if {[llength $carried] == 1} {
    lappend allowed [lindex $carried 0]
  }
  if {[llength $sinks] == 1 && [lindex $sinks 0] ne "" && [lindex $sinks 0] ni $allowed} {
    lappend allowed [lindex $sinks 0]
  }
  return $allowed
}

# Distance from a point to the nearest rectangle of a region
proc pfb::region_distance {region x y} {
  set best ""
  foreach box [$region getBoundaries] {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Move a cell that lies outside its group's region to the nearest point
# inside it, and return the distance moved in database units. The legaliser
# searches only a window around each cell, and when one cell of a group
# finds no site there it drops the whole group to the region's edges.
proc pfb::pull_into_region {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set best ""
  foreach box [[[$inst getGroup] getRegion] getBoundaries] {
    set x1 [expr {[$box xMax] - [$master getWidth]}]
    set y1 [expr {[$box yMax] - [$master getHeight]}]
    if {$x1 < [$box xMin] || $y1 < [$box yMin]} {
      continue
    }
    set inside_x [expr {min(max($x, [$box xMin]), $x1)}]
    set inside_y [expr {min(max($y, [$box yMin]), $y1)}]
    set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target [list $inside_x $inside_y]
    }
  }
  if {$best ne "" && $best > 0} {
    $inst setLocation {*}$target
  }
  return [expr {$best eq "" ? 0 : $best}]
}

# Every cell outside a group joins the nearest group of a region where it may
# stand, so that the legaliser keeps it there. The three lookups are command
# prefixes that take an instance, a port name and a group name and return a
# domain or an empty string. Where a domain has several groups, the cell
# joins the one whose region lies nearest to it.
proc pfb::assign_regions {cell_domain port_domain group_domain} {
  set block [pfb::block]
  set groups [dict create]
  foreach group [$block getGroups] {
    set domain [{*}$group_domain [$group getName]]
    if {$domain ne "" && [$group getRegion] ne "NULL"} {
      dict lappend groups $domain $group
    }
  }
  if {[dict size $groups] == 0} {
    error "no domain regions in the database"
  }

  set assigned [dict create]
  set homeless {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getGroup] ne "NULL" || ![pfb::has_signal_pins $master]} {
      continue
    }
    set candidates {}
    foreach domain [pfb::allowed_domains $inst $cell_domain $port_domain $group_domain] {
      if {[dict exists $groups $domain]} {
        lappend candidates {*}[dict get $groups $domain]
      }
    }
    if {[llength $candidates] == 0} {
      lappend homeless [$inst getName]
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach group $candidates {
      set distance [pfb::region_distance [$group getRegion] $x $y]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $group
      }
    }
    $chosen addInst $inst
    dict incr assigned [$chosen getName]
  }

  set pulled 0
  set farthest 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {[[$inst getMaster] isBlock] || $group eq "NULL" || [$inst isFixed]
        || [{*}$group_domain [$group getName]] eq ""} {
      continue
    }
    set distance [pfb::pull_into_region $inst]
    if {$distance > 0} {
      incr pulled
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  utl::info FLW 73 [format "%d cells pulled into their regions, the farthest by %.1f um" \
    $pulled [pfb::microns $farthest]]

  foreach name [lsort [dict keys $assigned]] {
    utl::info FLW 70 "region $name: [dict get $assigned $name] cells assigned"
  }
  utl::info FLW 71 "[tcl::mathop::+ 0 {*}[dict values $assigned]] cells assigned to regions,\
 [llength $homeless] without a region"
  if {[llength $homeless] > 0} {
    utl::error FLW 72 "[llength $homeless] cells have no region, such as [lrange $homeless 0 4]"
  }
}

# Assign regions before every later call of detailed_placement in this
# process. The flow's clock-tree and global-route scripts legalise with no
# hook between their repairs and the legaliser, so the command itself is
# wrapped.
proc pfb::hold_regions {assign} {
  if {[info commands ::pfb::legalise] ne ""} {
    return
  }
  rename ::detailed_placement ::pfb::legalise
  proc ::detailed_placement {args} [format {
    %s
    uplevel 1 [list ::pfb::legalise {*}$args]
  } $assign]
}
