# pfb_top fixes on the routed database after the last repair, slow corner
# alone
#
# Three kinds of item that the repairs before this stage do not take:
# - A register clocked from a branch net of the clock tree, which the tree
#   builder leaves there, sees the slew of a long branch wire (top-mend-1:
#   u_domain_a/u_merge/pointer_q[1] on a 550 um branch net, 167.95 ps at typ
#   against sign-off's 150). Its clock pin moves to a leaf net of the same
#   branch that has room under the fanout limit (pfb::leaf_branch_clock_pins).
# - A net with more loads than Liberty's fanout limit of 8, which the
#   repairs do not count (top-mend-1: broadcast_q[10] of domain b, 9 loads).
#   The loads with the most setup slack go behind a new buffer
#   (pfb::split_wide_nets).
# - A net into a slice input whose transition at the slice pin is over
#   PFB_SLICE_PIN_SLEW. The slice's timing views give its inputs no
#   transition limit, and their setup and hold figures are scalars written
#   at the sharp edge of a buf_2 at the pin, so neither the repairs nor the
#   top's sign-off see the slew that the slice's own first cell then takes:
#   on top-mend-1 the reset net of domain c into u_slice_nw reached 3.74 ns
#   at slow (Liberty's limit of that cell's input is 2.507 ns), the slice's
#   input buffer took 2.77 ns, and flat timing missed setup by 0.473 ns
#   where the top's sign-off read +0.116 ns. Repeaters along the way to the
#   pin split the wire (pfb::repeat_slice_inputs).
# Only the changed cells are legalised and only the changed nets are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 6_final.sdc
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_fix_before.spef

source [file join [file dirname [info script]] .. common eco.tcl]

namespace eval pfb {}

proc pfb::um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Loads of a net as sign-off counts them: input pins and output ports,
# antenna diodes aside
proc pfb::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc pfb::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pfb::iterm_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  return [[$iterm getInst] getLocation]
}

proc pfb::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 171 "no timing pin $name"
  }
  return $pin
}

proc pfb::is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set mterm [$iterm getMTerm]
  return [expr {[$master getType] eq "CORE" && [$master isSequential]
                && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")}]
}

# Register clock pins on a branch net of the tree, each to the nearest leaf
# net that the same branch drives and that has fewer than LIMIT loads.
# Returns the number of pins moved; a pin with no such leaf stops the stage.
proc pfb::leaf_branch_clock_pins {block limit} {
  set moved 0
  foreach net [$block getNets] {
    set driver [pfb::net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set registers {}
    set leaves {}
    set branch 0
    foreach load [pfb::net_loads $net] {
      set inst [$load getInst]
      if {[pfb::is_register_clock $load]} {
        lappend registers $load
      } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {![string match clkload* [$inst getName]]} {
        set branch 1
      }
    }
    # A leaf net holds registers and the tree builder's dummy loads
    # (clkload*) alone
    if {![llength $registers] || (![llength $leaves] && !$branch)} continue
    foreach register $registers {
      lassign [pfb::iterm_xy $register] x y
      set best NULL
      set best_distance 0
      foreach leaf $leaves {
        set leaf_net [[$leaf findITerm X] getNet]
        if {[llength [pfb::net_loads $leaf_net]] >= $limit} continue
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set name [[$register getInst] getName]
      if {$best eq "NULL"} {
        utl::error FLW 160 "$name is clocked from branch net [$net getName], whose leaves have no room"
      }
      set leaf_net [[$best findITerm X] getNet]
      $register disconnect
      $register connect $leaf_net
      utl::info FLW 161 "$name: clock from branch net [$net getName] to leaf net [$leaf_net getName]\
        ([format %.1f [pfb::um $block $best_distance]] um from its buffer)"
      incr moved
    }
  }
  return $moved
}

# Nets over LIMIT loads: the loads with the most setup slack, as many as
# leave the driver LIMIT - 1, go behind a buf_4 at their centre. Loads are
# counted as sign-off counts them: cell inputs and output ports, antenna
# diodes and slice pins aside. Clock nets
# are the tree's and are left out. Returns the number of buffers added.
proc pfb::split_wide_nets {block limit} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    # A slice pin adds nothing: its view gives no fanout load
    set loads {}
    foreach load [pfb::net_loads $net] {
      if {![[[$load getInst] getMaster] isBlock]} {
        lappend loads $load
      }
    }
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count <= $limit} continue
    set driver [pfb::net_driver $net]
    if {$driver eq "NULL" || [string match clk* [[$driver getInst] getName]]} continue
    set ranked {}
    foreach load $loads {
      if {[pfb::is_register_clock $load]} continue
      set slack [get_property [pfb::sta_pin $load] slack_max]
      if {![string is double -strict $slack]} {
        set slack 1e9
      }
      lappend ranked [list $slack $load]
    }
    set take [expr {$count - ($limit - 2)}]
    if {[llength $ranked] < $take} {
      utl::error FLW 162 "net [$net getName]: $count loads, too few to split"
    }
    set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$take - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach pair $ranked {
      set load [lindex $pair 1]
      lappend pins [pfb::sta_pin $load]
      lassign [pfb::iterm_xy $load] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [pfb::um $block [expr {$sx / $take}]]
    set y [pfb::um $block [expr {$sy / $take}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_fanout_buffer \
      -net_name eco_fanout_net -load_pins $pins -location [list $x $y]
    set buffer [[pfb::net_driver [[lindex $ranked 0 1] getNet]] getInst]
    utl::info FLW 163 "net [$net getName]: $count loads, $take behind [$buffer getName]\
      (least setup slack among them [format %.3f [lindex $ranked end 0]] ns)"
    incr added
  }
  return $added
}

# Slice inputs over LIMIT ns of transition at the pin: repeaters at most
# SPACING um apart on the way from the net's driver to the pin, first along
# x at the driver's height, then along y, the last one driving the pin
# alone. Returns the number of repeaters added.
proc pfb::repeat_slice_inputs {block limit spacing} {
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set slew [get_property [pfb::sta_pin $iterm] slew_max]
      if {$slew > $limit} {
        lappend pins [list $iterm $slew]
      }
    }
  }
  set added 0
  foreach pair $pins {
    lassign $pair iterm slew
    set net [$iterm getNet]
    set driver [pfb::net_driver $net]
    if {$driver ne "NULL"} {
      lassign [pfb::iterm_xy $driver] x0 y0
    } else {
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] - x0 y0
    }
    lassign [pfb::iterm_xy $iterm] x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {max(1, int(ceil($length / ($spacing * $dbu))) - 1)}]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # From the pin back to the driver, each repeater taking the one before;
    # insert_buffer adds a number to the names given
    set load $iterm
    for {set step $count} {$step >= 1} {incr step -1} {
      set along [expr {$length * $step / double($count + 1)}]
      if {$along <= abs($dx)} {
        set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_slice_repeater \
        -net_name eco_slice_net -load_pins [pfb::sta_pin $load] \
        -location [list [pfb::um $block $x] [pfb::um $block $y]]
      set load [[[pfb::net_driver [$load getNet]] getInst] findITerm A]
      incr added
    }
    utl::info FLW 164 "$name: [format %.3f $slew] ns at the pin, $count repeaters over\
      [format %.0f [pfb::um $block $length]] um"
  }
  return $added
}

set block [ord::get_db_block]
set before [pfb::net_signatures $block]
set masters [pfb::instance_masters $block]
set fanout_limit 8
set slice_pin_slew $::env(PFB_SLICE_PIN_SLEW)

report_worst_slack -max -digits 3
remove_fillers
global_route -start_incremental
# The functional constraints hold scan_en and test_mode, and sign-off
# checks their trees all the same
unset_case_analysis [get_ports {scan_en test_mode}]
utl::info FLW 165 "[pfb::leaf_branch_clock_pins $block $fanout_limit] register clock pins moved to leaf nets"
utl::info FLW 166 "[pfb::split_wide_nets $block $fanout_limit] nets over the fanout limit split"
utl::info FLW 167 "[pfb::repeat_slice_inputs $block $slice_pin_slew 600] repeaters on slice inputs over\
  $slice_pin_slew ns"
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
utl::info FLW 168 "[pfb::legalise_changed $block $masters] cells legalised"
check_placement -verbose
set changed [pfb::clear_changed_nets $block $before]
utl::info FLW 169 "$changed routed nets changed by the fixes"
global_route -end_incremental

pfb::route_and_fill [expr {$changed > 0}] $::env(REPORTS_DIR)/6_fix_drc.rpt \
  $::env(REPORTS_DIR)/drt_antennas_fix.log

orfs_write_db $::env(RESULTS_DIR)/6_fix.odb
utl::info FLW 170 "fixes written to 6_fix.odb"
