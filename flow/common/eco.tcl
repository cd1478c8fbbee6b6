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
# repair and go back to the same nets after it; a repair that moved their
# gates behind a buffer leaves them on the driver's side, which the antenna
# round after routing judges again.
proc pfb::detach_diodes {block} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc pfb::attach_diodes {block detached} {
  foreach pair $detached {
    lassign $pair iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 127 "net $name of a detached antenna diode is gone"
    }
    $iterm connect $net
  }
  return [llength $detached]
}
