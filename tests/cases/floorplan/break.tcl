# Broken copies of a placed pfb_slice database for the floorplan check's
# self-test. PFB_BREAK names the fault, PFB_DB the good database and PFB_OUT
# the copy to write.
#
#   macro   SRAM a turned from R90 to R0
#   pin     a column a port moved to the north edge
#   fence   a column a logic cell moved into column b
#   chain   one scan flop taken off its chain
#   layers  MAX_ROUTING_LAYER raised to TopMetal1 in a copy of config.mk

read_db $::env(PFB_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]

switch $::env(PFB_BREAK) {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match u_domain_a/* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
      }
    }
  }
  pin {
    set bterm [$block findBTerm {smp_a_data[0]}]
    set die [$block getDieArea]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set width [$box getDX]
        set height [$box getDY]
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {[$die xMin] + 200 * $units}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    $bpin setPlacementStatus FIRM
  }
  fence {
    set record [odb::dbStringProperty_find $block pfb_fence_domain_b]
    lassign [lindex [$record getValue] 0] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      if {[string match u_domain_a/u_mac/* [$inst getName]] && ![[$inst getMaster] isBlock]
          && ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        break
      }
    }
  }
  chain {
    foreach inst [$block getInsts] {
      if {[string match u_domain_b/* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
  layers {
    set source [open $::env(PFB_CONFIG)]
    set text [read $source]
    close $source
    regsub -line {^(export MAX_ROUTING_LAYER\s*=).*$} $text {\1 TopMetal1} text
    set copy [open $::env(PFB_CONFIG_OUT) w]
    puts -nonewline $copy $text
    close $copy
  }
  default {
    error "unknown fault $::env(PFB_BREAK)"
  }
}

write_db $::env(PFB_OUT)
