# Antenna diodes at the pins of hardened blocks
#
# An abstract (the SRAM's LEF, or the slice's own at the top) holds no gate
# or metal of the block, so check_antennas judges a net that crosses the
# block's edge on the outside wire alone. Measured on the GDS, with the metal
# and gates inside the blocks, such nets were up to 2,148 against the ratio
# limit of 200 at the top (slice inputs on Metal5) and up to 269 in the slice
# (SRAM inputs on Metal4, where the SRAM's own wire takes up to 41% of the
# limit). The router's antenna repair does not see them, so each one gets a
# diode of its own before routing:
#   - beside every signal input pin of a block, for the gates inside it;
#   - beside every standard-cell input that a block's output drives, since
#     the driver inside the block joins the net only through the block's own
#     metal, which may lie above the outside wire.
# A diode counts from the lowest metal that joins it, so it stands at the
# pin and the router joins it with a short wire there. Clock and signal nets
# alike; supply pins and unconnected pins get none.

namespace eval pfb {}

# Centre of an instance pin, in database units
proc pfb::iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pfb::is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Pins that get a diode: a list of {iterm reason}, in the database's order,
# so that a run repeats
proc pfb::block_pin_sinks {block} {
  set sinks {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $seen $key]} {
          dict set seen $key 1
          lappend sinks [list $iterm input]
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [pfb::is_diode $cell]} continue
          set key [$cell getName]/[[$load getMTerm] getName]
          if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend sinks [list $load driven]
          }
        }
      }
    }
  }
  return $sinks
}

# Places one diode at each pin that block_pin_sinks returns, legalises and
# connects the supplies. Returns the number of diodes added. The log says
# how many stand over NEAR microns from their pin after legalisation, and
# names the farthest.
proc pfb::add_block_pin_diodes {prefix {near 20.0}} {
  set block [pfb::block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 190 "no sg13g2_antennanp master"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  set added {}
  set count(input) 0
  set count(driven) 0
  set index 0
  foreach sink [pfb::block_pin_sinks $block] {
    lassign $sink iterm reason
    set net [$iterm getNet]
    lassign [pfb::iterm_centre $iterm] x y
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    # In a block with domain regions the diode joins the region of the cell
    # that it protects, or of the net's driver
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set group [[$other getInst] getGroup]
          break
        }
      }
    }
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      $group addInst $diode
    }
    lappend added [list $diode $iterm]
    incr count($reason)
  }
  utl::info FLW 191 "[llength $added] antenna diodes at block pins: $count(input) beside block inputs,\
    $count(driven) beside cells that blocks drive"
  if {[llength $added] == 0} {
    return 0
  }

  detailed_placement
  global_connect

  set worst 0
  set worst_name ""
  set far 0
  foreach pair $added {
    lassign $pair diode iterm
    lassign [pfb::iterm_centre [$diode findITerm A]] dx dy
    lassign [pfb::iterm_centre $iterm] x y
    set distance [pfb::microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$distance > $near} {
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  utl::info FLW 192 [format "block pin diodes: %d over %.0f um from their pin, the farthest %.1f um (%s)" \
    $far $near $worst $worst_name]
  return [llength $added]
}
