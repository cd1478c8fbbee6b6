# pfb_top domain regions: every legalisation keeps each copy in its region

source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] .. common regions.tcl]

namespace eval pfb_top {}

proc pfb_top::cell_domain {inst} {
  if {[regexp {^(?:u_domain_|clock_root_)([abc])(?:/|$)} [$inst getName] -> domain]} {
    return $domain
  }
  return ""
}

# Pins of a slice, and the top's scan ports, two chains a domain in each
# group of six; every other top port is shared by the three domains
proc pfb_top::port_domain {name} {
  if {[regexp {^(?:smp|coef|chan|rst)_([abc])_} $name -> domain]} {
    return $domain
  }
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
    return [lindex {a b c} [expr {$chain % 6 / 2}]]
  }
  return ""
}

proc pfb_top::group_domain {name} {
  if {[regexp {^domain_([abc])_} $name -> domain]} {
    return $domain
  }
  return ""
}

# Port strips
# The floorplan records each domain's strip at a slice's port edge
# (pfb_fence_domain_X_port_SLICE) and it becomes a fence here, once the
# slice output buffers stand in it.
proc pfb_top::add_port_strips {} {
  set block [pfb::block]
  set added 0
  foreach domain {a b c} {
    foreach slice {nw ne sw se} {
      set name domain_${domain}_port_$slice
      set record [odb::dbStringProperty_find $block pfb_fence_$name]
      if {$record eq "NULL" || [$block findRegion $name] ne "NULL"} {
        continue
      }
      set region [odb::dbRegion_create $block $name]
      $region setRegionType EXCLUSIVE
      foreach box [$record getValue] {
        odb::dbBox_create $region {*}$box
      }
      odb::dbGroup_create $region $name
      incr added
    }
  }
  if {$added > 0} {
    utl::info FLW 149 "$added port strips made fences"
  }
}

proc pfb_top::assign_regions {} {
  pfb_top::add_port_strips
  pfb::assign_regions pfb_top::cell_domain pfb_top::port_domain pfb_top::group_domain nearest
}

pfb::hold_regions pfb_top::assign_regions
