# Clock tree of pfb_top: trunk to the slices, one tree per domain and balance

# The flow sources this file twice: as PRE_CTS_TCL to build the trunk and
# hand the domain trees to its own clock_tree_synthesis, and as POST_CTS_TCL
# to mend and balance the trees, apply the trunk rule, repair timing and
# report the leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer sg13g2_buf_8
set trunk_step [expr {round(400.0 * $dbu)}]

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  global_connect
  return $output_net
}

if {![info exists ::top_clock_trunk]} {
  # Root and sinks
  set root_pin [$block findITerm u_clock_mux/u_cell/X]
  if {$root_pin eq "NULL"} {
    utl::error FLW 21 "clock mux output u_clock_mux/u_cell/X not found"
  }
  set root_net [$root_pin getNet]
  set slice_pins [dict create]
  foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "pfb_slice"} {
      dict set slice_pins [string range [[$iterm getInst] getName] end-1 end] $iterm
    }
  }
  if {[lsort [dict keys $slice_pins]] ne {ne nw se sw}} {
    utl::error FLW 22 "the core clock does not reach all four slice clock pins"
  }

  # Root at the west end
  # The global placer leaves the clock mux wherever its loads pull it, so it
  # moves next to the clk pin here; the detailed placer then takes it to the
  # nearest lane.
  set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
  set pin_box [$clock_pin getBBox]
  set core [$block getCoreArea]
  [$root_pin getInst] setLocation [expr {[$core xMin] + round(2.0 * $dbu)}] [$pin_box yMin]

  # Trunk along the spine
  # Buffers every 400 um from the root along the middle of the spine to the
  # point between the slice columns, then one branch buffer per column below
  # its slice clock pins, each driving the north and the south pin.
  lassign [pin_point [dict get $slice_pins nw]] west_pin_x north_pin_y
  lassign [pin_point [dict get $slice_pins sw]] west_pin_x south_pin_y
  lassign [pin_point [dict get $slice_pins ne]] east_pin_x north_pin_y
  set spine_y [expr {($north_pin_y + $south_pin_y) / 2}]
  set middle_x [expr {($west_pin_x + $east_pin_x) / 2}]
  lassign [pin_point $root_pin] root_x root_y

  set trunk_net $root_net
  set index 0
  for {set x [expr {$root_x + $trunk_step}]} {$x < $middle_x} {incr x $trunk_step} {
    set trunk_net [add_buffer clock_trunk_$index $trunk_buffer $x $spine_y $trunk_net]
    incr index
  }
  set middle_net [add_buffer clock_trunk_middle $trunk_buffer $middle_x $spine_y $trunk_net]
  foreach column {west east} north {nw ne} south {sw se} pin_x [list $west_pin_x $east_pin_x] {
    set branch_net [add_buffer clock_branch_$column $trunk_buffer $pin_x $spine_y $middle_net]
    foreach slice [list $north $south] {
      set iterm [dict get $slice_pins $slice]
      $iterm disconnect
      $iterm connect $branch_net
    }
  }

  # Domain roots
  # Each domain gets its own root buffer on the middle of the trunk, and every
  # other sink moves to its domain's root by hierarchy, so that no buffer below
  # the trunk clocks two domains. The roots sit in their domains' bands; the
  # top's registers so see the trunk delay as the slices do.
  set sinks [dict create a {} b {} c {}]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} {
      continue
    }
    if {![regexp {^u_domain_([abc])/} [$inst getName] -> domain]} {
      utl::error FLW 27 "clock sink [$inst getName] belongs to no domain"
    }
    dict lappend sinks $domain $iterm
  }
  set tree_nets {}
  foreach domain {a b c} {
    set band_y 0
    foreach iterm [dict get $sinks $domain] {
      incr band_y [lindex [pin_point $iterm] 1]
    }
    set band_y [expr {$band_y / max(1, [llength [dict get $sinks $domain]])}]
    set domain_net [add_buffer clock_root_$domain sg13g2_buf_16 $middle_x $band_y $middle_net]
    foreach iterm [dict get $sinks $domain] {
      $iterm disconnect
      $iterm connect $domain_net
    }
    lappend tree_nets [$domain_net getName]
  }

  # Clock gates
  # The AXI clock gates are sinks of their domain's root; the tree below each
  # gate must be named to the tree builder too, or it gets none.
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
      }
    }
  }
  set ::top_clock_trunk [list $root_net $middle_net]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $tree_nets]
  utl::info FLW 23 "clock trunk of $index buffers to x [microns $middle_x] um, branches at\
 x [microns $west_pin_x] and [microns $east_pin_x] um; [llength [dict get $sinks a]],\
 [llength [dict get $sinks b]] and [llength [dict get $sinks c]] sinks in domains a, b and c;\
 trees on [join $tree_nets {, }]"
  return
}

# Leaves across a macro
# The tree builder moves a branch point that falls on a macro to the macro's
# nearest edge, which can leave a leaf buffer on the far side of the macro
# from its cluster of sinks (below store SRAM a, top-final-8). Such a buffer
# moves to the middle of its sinks and takes the tree builder's dummy loads on
# its net with it, unless that middle lies on a macro too or the net also
# feeds other tree buffers. The detailed placement at the end legalises them.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc leaf_nets {} {
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $nets} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The macro that a straight route between two points would have to cross,
# or nothing
proc across_macro {x y other_x other_y macros} {
  set low_x [expr {min($x, $other_x)}]
  set high_x [expr {max($x, $other_x)}]
  set low_y [expr {min($y, $other_y)}]
  set high_y [expr {max($y, $other_y)}]
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {($low_y <= $y0 && $high_y >= $y1 && $high_x > $x0 && $low_x < $x1)
        || ($low_x <= $x0 && $high_x >= $x1 && $high_y > $y0 && $low_y < $y1)} {
      return $name
    }
  }
  return ""
}

# Sinks of a net that lie across a macro from its driver, each as
# {sink macro driver_x driver_y sink_x sink_y}
proc crossings {net macros} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [pin_point $driver] driver_x driver_y
  set found {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [pin_point $iterm] sink_x sink_y
    set name [across_macro $driver_x $driver_y $sink_x $sink_y $macros]
    if {$name ne ""} {
      lappend found [list $iterm $name $driver_x $driver_y $sink_x $sink_y]
    }
  }
  return $found
}

set macros [macro_boxes]
set moved 0
foreach net [leaf_nets] {
  if {[llength [crossings $net $macros]] == 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set branch 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [string match clkbuf* [[$iterm getInst] getName]]} {
      set branch 1
    }
  }
  if {$branch} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
      continue
    }
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set free 1
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set free 0
    }
  }
  if {$free} {
    set buffer [$driver getInst]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    foreach load $loads {
      $load setLocation $x $y
    }
    incr moved
  }
}
utl::info FLW 35 "$moved leaf buffers moved to the middle of their sinks, off a macro's far side"

# A register still across a macro from its driver, one that sits alone near
# a macro or hangs on a branch net, moves to the nearest leaf of its own tree
# and domain on its side that is nearer than its driver and has room under
# the fanout limit of 8.
proc tree_key {net} {
  if {![regexp {(clock_root_[abc]_out_regs|axi_clk)$} [$net getName] -> key]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^u_domain_([abc])/} [[$iterm getInst] getName] -> domain]} {
      return $key,$domain
    }
  }
  return ""
}

set leaves [leaf_nets]
set rehung 0
foreach net $leaves {
  foreach found [crossings $net $macros] {
    lassign $found iterm name driver_x driver_y sink_x sink_y
    if {[string match clkbuf* [[$iterm getInst] getName]] || [tree_key $net] eq ""} {
      continue
    }
    set best NULL
    set best_distance [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
    foreach other $leaves {
      if {$other eq $net || [tree_key $other] ne [tree_key $net] || [llength [$other getITerms]] > 8} {
        continue
      }
      set driver [$other getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [pin_point $driver] x y
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$distance < $best_distance && [across_macro $x $y $sink_x $sink_y $macros] eq ""} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
    }
  }
}
utl::info FLW 36 "$rehung registers moved to a leaf on their side of a macro"

# A leaf whose sinks lie on both sides of a macro, with no leaf of its tree
# on the far side that has room, keeps them across it: on top-final-19 the
# leaf clknet_leaf_74_clock_root_b_out_regs ran from its buffer west of
# store SRAM b to counters east of it, 538 um, and sign-off read 281.8 ps of
# clock slew at typ against 150 ps. Such sinks move to a copy of the leaf
# buffer at their middle, driven from the leaf buffer's own input net, unless
# that middle lies on a macro.
set split 0
foreach net [leaf_nets] {
  set found [crossings $net $macros]
  if {[llength $found] == 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach item $found {
    incr sum_x [lindex $item 4]
    incr sum_y [lindex $item 5]
  }
  set x [expr {$sum_x / [llength $found]}]
  set y [expr {$sum_y / [llength $found]}]
  set free 1
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  set copy_net [add_buffer [$buffer getName]_split [[$buffer getMaster] getName] \
    [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y [$input getNet]]
  foreach item $found {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr split
  utl::info FLW 133 "[llength $found] sinks of [$net getName] across [lindex $found 0 1] moved to a copy of [$buffer getName]"
}
utl::info FLW 134 "$split clock leaves split at a macro"

# Balance
# The slice clock pins must lead the top's registers by the slice's own
# insertion delay, which its slow timing view gives as the clock tree paths of
# its clock pin; we aim at the middle of the shortest and the longest. The
# three domain trees are built apart, so they are first brought within 60 ps
# of one another by buffers ahead of the earliest root, since the voters time
# every domain against the other two. Then all three roots, or the two
# branches to the slices, get a buffer at a time until the lead is within
# 60 ps. Once either kind has been added the other is not, so that the loop
# cannot swing between them.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set file [open $::env(SLICE_SLOW_LIB)]
set text [read $file]
close $file
set tree_paths [dict create]
foreach {match kind value} [regexp -all -inline \
    {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text] {
  dict set tree_paths $kind $value
}
if {[dict size $tree_paths] != 2} {
  utl::error FLW 25 "no clock tree paths on the clock pin in $::env(SLICE_SLOW_LIB)"
}
set slice_latency [mean [dict values $tree_paths]]

# Mean clock arrival of each domain's registers and of the slice pins
proc clock_arrivals {} {
  set arrivals [dict create a {} b {} c {} slices {}]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[regexp {^u_domain_([abc])/} [get_full_name $pin] -> domain]
        && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict lappend arrivals $domain $arrival
    }
  }
  foreach pin [get_pins {u_slice_*/clk}] {
    dict lappend arrivals slices [get_property $pin arrival_max_rise]
  }
  dict for {key values} $arrivals {
    dict set arrivals $key [mean $values]
  }
  return $arrivals
}

proc report_leads {id arrivals wanted} {
  set slices [dict get $arrivals slices]
  set text {}
  foreach domain {a b c} {
    lappend text "$domain [format %.3f [expr {[dict get $arrivals $domain] - $slices}]]"
  }
  utl::info FLW $id "slice pins [format %.3f $slices] ns; the slices lead the registers of\
 domain [join $text {, }] ns against [format %.3f $wanted] ns wanted"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [clock_arrivals]
report_leads 24 $arrivals $slice_latency

proc add_delay {target master} {
  set input [$target findITerm A]
  set net [$input getNet]
  lassign [$target getLocation] x y
  set name [expr {[string match clock_branch_* [$target getName]] ? "clock_trunk_delay" : "clock_delay"}]
  set delayed [add_buffer ${name}_$::balance_buffers $master $x $y $net]
  $input disconnect
  $input connect $delayed
  incr ::balance_buffers
}

# Domains first, the earliest one a buffer at a time
set ::balance_buffers 0
while {$::balance_buffers < 12} {
  set domains [lsort -real -stride 2 -index 1 [dict remove $arrivals slices]]
  if {[lindex $domains end] - [lindex $domains 1] <= 0.06} {
    break
  }
  add_delay [$block findInst clock_root_[lindex $domains 0]] $trunk_buffer
  estimate_parasitics -placement
  set arrivals [clock_arrivals]
}

# Then the lead of all three over the slices
set direction {}
while {$::balance_buffers < 30} {
  set slices [dict get $arrivals slices]
  set leads {}
  foreach domain {a b c} {
    lappend leads [expr {[dict get $arrivals $domain] - $slices}]
  }
  if {[tcl::mathfunc::max {*}$leads] < $slice_latency - 0.06 && $direction ne "slices"} {
    set direction registers
    set targets [list [$block findInst clock_root_a] [$block findInst clock_root_b] [$block findInst clock_root_c]]
  } elseif {[tcl::mathfunc::min {*}$leads] > $slice_latency + 0.06 && $direction ne "registers"} {
    set direction slices
    set targets [list [$block findInst clock_branch_west] [$block findInst clock_branch_east]]
  } else {
    break
  }
  foreach target $targets {
    add_delay $target $trunk_buffer
  }
  estimate_parasitics -placement
  set arrivals [clock_arrivals]
}
utl::info FLW 26 "$::balance_buffers balance buffers"
report_leads 28 $arrivals $slice_latency

# Trunk rule
source [file join [file dirname [info script]] trunk.tcl]

# Timing repair after the tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists. Hold is not repaired here: with both
# corners loaded, the AXI clocks carry the slow corner's latency up to their
# clock gates at the fast corner too, about 1.3 ns too late, and the repair
# padded the AXI request paths with 3 ns of delay cells for hold misses that a
# session with the fast corner alone does not show.
set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# Stacked buffers, as after placement
source [file join [file dirname [info script]] .. common util.tcl]
set stacked [pfb::stacked_rebuffers]
utl::info FLW 34 "removing [llength $stacked] stacked rebuffer cells"
if {[llength $stacked] > 0} {
  remove_buffers {*}$stacked
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone
}
source [file join [file dirname [info script]] setup.tcl]
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# Clock slew at the leaves
# Placement parasitics take a leaf net straight over an SRAM, where the router
# has to go round it, so a leaf with its driver on one side of a macro and a
# sink on the other reads a small slew here and misses the limit once routed
# (68 ps here and 959 ps at sign-off's typical corner on top-final-8). Such
# leaves are therefore listed by their geometry as well.
estimate_parasitics -placement
set worst [dict create]
set leaves {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net ni $leaves} {
    lappend leaves $net
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set name "$name (macro pins)"
    }
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin] [$net getName]]
    }
  }
}
dict for {name figures} [lsort -stride 2 -index 0 $worst] {
  lassign $figures slew pin net
  utl::info FLW 29 "clock $name: worst clock-pin slew [format %.3f $slew] ns, $pin on leaf $net"
}

set crossing 0
foreach net $leaves {
  foreach found [crossings $net $macros] {
    lassign $found iterm name driver_x driver_y sink_x sink_y
    utl::warn FLW 30 "clock leaf [$net getName] runs across $name from\
 ([microns $driver_x], [microns $driver_y]) to [[$iterm getInst] getName] at\
 ([microns $sink_x], [microns $sink_y]) um"
    incr crossing
  }
}
utl::info FLW 32 "[llength $leaves] clock leaf nets, $crossing sinks across a macro from their driver"
