# pfb_top domain regions: every legalisation keeps each copy in its band

source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. common regions.tcl]

namespace eval pfb_top {
  variable domains {a b c}
}

proc pfb_top::cell_domain {inst} {
  if {[regexp {^u_domain_([abc])[./]} [$inst getName] -> domain]} {
    return $domain
  }
  return ""
}

# Scan ports run two chains a domain in each group of six. Every other top
# port serves all three domains.
proc pfb_top::port_domain {name} {
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
    return [lindex $pfb_top::domains [expr {$chain % 6 / 2}]]
  }
  return ""
}

proc pfb_top::slice_pin_domain {name} {
  if {[regexp {^(?:smp|coef|chan|rst)_([abc])_} $name -> domain]} {
    return $domain
  }
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
    return [lindex $pfb_top::domains [expr {$chain / 2 % 3}]]
  }
  return ""
}

proc pfb_top::pin_domain {iterm} {
  set inst [$iterm getInst]
  set domain [pfb_top::cell_domain $inst]
  if {$domain eq "" && [[$inst getMaster] isBlock]} {
    set domain [pfb_top::slice_pin_domain [[$iterm getMTerm] getName]]
  }
  return $domain
}

proc pfb_top::group_kind {name} {
  if {[regexp {^domain_([abc])_} $name -> domain]} {
    return $domain
  }
  if {[string match ports_* $name]} {
    return ports
  }
  return ""
}

# Copy carried
# A net carries the copies of its driver, a sorted list of domains: empty for
# a top port or constant that all domains share, several where logic outside
# the domains combines copies, and "?" where no single driver is found.
# Buffers and inverters pass on what their input carries, whatever module
# repair named them after.
proc pfb_top::net_copy {net} {
  variable net_copies
  variable trail
  if {$net eq "NULL"} {
    return ?
  }
  set key [$net getId]
  if {[info exists net_copies($key)]} {
    return $net_copies($key)
  }
  if {[info exists trail($key)]} {
    return ?
  }
  set trail($key) 1
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set inputs {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $bterm
    }
  }
  if {[llength $drivers] + [llength $inputs] != 1} {
    set copy ?
  } elseif {[llength $inputs] == 1} {
    set copy [pfb_top::port_domain [[lindex $inputs 0] getName]]
  } else {
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set copy [pfb_top::pin_domain $iterm]
      if {$copy eq ""} {
        set copy ?
      }
    } else {
      set copy [pfb_top::cell_copy $inst]
    }
  }
  unset trail($key)
  set net_copies($key) $copy
  return $copy
}

proc pfb_top::cell_copy {inst} {
  variable cell_copies
  set key [$inst getId]
  if {[info exists cell_copies($key)]} {
    return $cell_copies($key)
  }
  set domain [pfb_top::cell_domain $inst]
  if {$domain ne "" && ![pfb::is_repeater [$inst getMaster]]} {
    set copy [list $domain]
  } else {
    set copy {}
    foreach input [pfb::signal_iterms $inst INPUT] {
      set carried [pfb_top::net_copy [$input getNet]]
      if {$carried eq "?"} {
        set copy ?
        break
      }
      set copy [lsort -unique [concat $copy $carried]]
    }
  }
  set cell_copies($key) $copy
  return $copy
}

# Domains served
# The final sinks of a net through buffers and inverters: a domain, "port
# voter" for a cell outside the domains that combines copies, or "other".
proc pfb_top::net_sinks {net} {
  variable net_served
  variable visiting
  set key [$net getId]
  if {[info exists net_served($key)]} {
    return $net_served($key)
  }
  if {[info exists visiting($key)]} {
    return other
  }
  set visiting($key) 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {![$master isBlock] && [pfb::is_repeater $master]} {
      set found [concat $found [pfb_top::cell_sinks $inst]]
      continue
    }
    set domain [pfb_top::pin_domain $iterm]
    if {$domain ne ""} {
      lappend found $domain
    } elseif {![$master isBlock] && [llength [pfb_top::cell_copy $inst]] > 1 &&
              [pfb_top::cell_copy $inst] ne "?"} {
      lappend found "port voter"
    } else {
      lappend found other
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set domain [pfb_top::port_domain [$bterm getName]]
      lappend found [expr {$domain ne "" ? $domain : "other"}]
    }
  }
  unset visiting($key)
  set net_served($key) [lsort -unique $found]
  return $net_served($key)
}

proc pfb_top::cell_sinks {inst} {
  set found {}
  foreach output [pfb::signal_iterms $inst OUTPUT] {
    if {[$output getNet] ne "NULL"} {
      set found [concat $found [pfb_top::net_sinks [$output getNet]]]
    }
  }
  return [lsort -unique $found]
}

# Kinds of region a cell may stand in: its copy's, or domain Y's where every
# final sink is in Y, and a port strip where it feeds port voters alone. A
# cell that carries shared or voted values to several domains may stand in
# any region, and "free" says so; "?" marks a cell whose copy is undecided.
proc pfb_top::allowed_kinds {inst} {
  set copy [pfb_top::cell_copy $inst]
  if {$copy eq "?"} {
    return ?
  }
  set sinks [pfb_top::cell_sinks $inst]
  set only [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : ""}]
  if {[llength $copy] == 1} {
    set kinds $copy
    if {$only in $pfb_top::domains && $only ne $copy} {
      lappend kinds $only
    } elseif {$only eq "port voter"} {
      lappend kinds ports
    }
    return $kinds
  }
  if {$only in $pfb_top::domains} {
    return [list $only]
  }
  return free
}

proc pfb_top::nearest_group {inst groups} {
  lassign [$inst getLocation] x y
  set best ""
  foreach group $groups {
    set distance [pfb::region_distance [$group getRegion] $x $y]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $group
    }
  }
  return $chosen
}

# Every standard cell joins a group whose region it may stand in, and a cell
# in a group that it may not stand in moves to the nearest allowed one. So
# does a cell that lies outside its group's region while another section of
# its domain is nearer. The scan-enable buffers that scan insertion puts at
# the east end of the spine, for example, belong to the store by name.
# Cells that may stand anywhere join the nearest group when they lie in the
# spine, because the only free rows there are the lanes between the bands.
# Elsewhere (the channels between the slices and the spine's edge rows) they
# stay free. Such a cell leaves a group whose region it lies outside: the
# buffers from a port voter to an AXI pin on the north edge join the voter's
# group before global placement, and the pull into that group's region took
# them from the channel between the north slices back to the west port strip.
proc pfb_top::assign_regions {} {
  variable net_copies
  variable cell_copies
  variable net_served
  array unset net_copies
  array unset cell_copies
  array unset net_served
  set block [pfb::block]

  set groups [dict create]
  set spine_low ""
  set spine_high ""
  foreach group [$block getGroups] {
    set kind [pfb_top::group_kind [$group getName]]
    if {$kind eq "" || [$group getRegion] eq "NULL"} {
      continue
    }
    dict lappend groups $kind $group
    dict lappend groups any $group
    if {$kind ne "ports"} {
      foreach box [[$group getRegion] getBoundaries] {
        if {$spine_low eq "" || [$box yMin] < $spine_low} {
          set spine_low [$box yMin]
        }
        if {$spine_high eq "" || [$box yMax] > $spine_high} {
          set spine_high [$box yMax]
        }
      }
    }
  }
  foreach domain $pfb_top::domains {
    if {![dict exists $groups $domain]} {
      utl::error FLW 74 "no region of domain $domain in the database"
    }
  }

  set joined 0
  set moved 0
  set released 0
  set nearer 0
  set free 0
  set undecided {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![pfb::has_signal_pins $master]} {
      continue
    }
    set kinds [pfb_top::allowed_kinds $inst]
    if {$kinds eq "?"} {
      lappend undecided [$inst getName]
      set kinds free
    }
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    if {$kinds eq "free"} {
      if {$group ne "NULL"} {
        if {[pfb::region_distance [$group getRegion] $x $y] == 0} {
          continue
        }
        $group removeInst $inst
        incr released
      }
      if {$y < $spine_low || $y >= $spine_high} {
        incr free
        continue
      }
      [pfb_top::nearest_group $inst [dict get $groups any]] addInst $inst
      incr joined
      continue
    }
    set allowed [expr {$group ne "NULL" && [pfb_top::group_kind [$group getName]] in $kinds}]
    if {$allowed && [pfb::region_distance [$group getRegion] $x $y] == 0} {
      continue
    }
    set candidates {}
    foreach kind $kinds {
      if {[dict exists $groups $kind]} {
        lappend candidates {*}[dict get $groups $kind]
      }
    }
    set chosen [pfb_top::nearest_group $inst $candidates]
    if {$chosen eq $group} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
      incr [expr {$allowed ? "nearer" : "moved"}]
    } else {
      incr joined
    }
    $chosen addInst $inst
  }

  set pulled 0
  set farthest 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set distance [pfb::pull_into_region $inst]
    if {$distance > 0} {
      incr pulled
      set farthest [expr {max($farthest, $distance)}]
    }
  }

  utl::info FLW 75 "$joined cells joined a region, $moved moved to the region of their copy,\
 $nearer to a nearer section of their domain, $released shared cells left a region they lay outside, $free outside the spine left free"
  utl::info FLW 76 [format "%d cells pulled into their regions, the farthest by %.1f um" \
    $pulled [pfb::microns $farthest]]
  if {[llength $undecided] > 0} {
    utl::warn FLW 77 "[llength $undecided] cells carry no decidable copy, such as\
 [lrange $undecided 0 4]"
  }
}

# The fences stay in place from here on, and every detailed_placement first
# assigns the cells that repair or the tree builder added.
pfb::hold_regions pfb_top::assign_regions
