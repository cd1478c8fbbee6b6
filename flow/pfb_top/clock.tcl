# Clock tree of pfb_top: trunk to the slices, register tree and balance

# The flow sources this file twice: as PRE_CTS_TCL to build the trunk and
# hand the register tree to its own clock_tree_synthesis, and as
# POST_CTS_TCL to balance, apply the trunk rule and repair timing.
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

  # Register tree
  # Every other sink moves to a net of its own that starts at the middle of
  # the trunk, so the top's registers see the trunk delay as the slices do.
  # The flow's clock_tree_synthesis then builds only that tree and the trees
  # behind the AXI clock gates.
  set register_net [add_buffer clock_registers $trunk_buffer $middle_x $spine_y $middle_net]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      set inst [$iterm getInst]
      if {![string match clock_trunk_* [$inst getName]]} {
        $iterm disconnect
        $iterm connect $register_net
      }
    }
  }
  set tree_nets [list [$register_net getName]]
  foreach domain {a b c} {
    set gate_pin [$block findITerm u_domain_$domain/u_axi_clock_gate/u_cell/GCLK]
    if {$gate_pin ne "NULL"} {
      lappend tree_nets [[$gate_pin getNet] getName]
    }
  }
  set ::top_clock_trunk [list $root_net $middle_net]
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 8 -distance_between_buffers 200 -clk_nets $tree_nets]
  utl::info FLW 23 "clock trunk of $index buffers to x [microns $middle_x] um, branches at\
 x [microns $west_pin_x] and [microns $east_pin_x] um; tree on [join $tree_nets {, }]"
  return
}

# Balance
# The slice clock pins must lead the top's registers by the slice's own
# insertion delay, which its slow timing view gives as the clock tree paths of
# its clock pin; we aim at the middle of the shortest and the longest. Where
# the lead is short, buffers go ahead of the register tree, and where it is
# long, ahead of the two branches to the slices, one at a time until the lead
# is within 60 ps.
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

proc clock_lead {} {
  set register_arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend register_arrivals $arrival
    }
  }
  set slice_arrivals {}
  foreach pin [get_pins {u_slice_*/clk}] {
    lappend slice_arrivals [get_property $pin arrival_max_rise]
  }
  return [list [mean $register_arrivals] [mean $slice_arrivals]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_lead] registers slices
utl::info FLW 24 "registers [format %.3f $registers] ns, slice pins [format %.3f $slices] ns:\
 the slices lead by [format %.3f [expr {$registers - $slices}]] ns against [format %.3f $slice_latency] ns wanted"

set added 0
while {abs($registers - $slices - $slice_latency) > 0.06 && $added < 20} {
  if {$registers - $slices < $slice_latency} {
    set targets [list [$block findInst clock_registers]]
  } else {
    set targets [list [$block findInst clock_branch_west] [$block findInst clock_branch_east]]
  }
  foreach target $targets {
    set input [$target findITerm A]
    set net [$input getNet]
    lassign [$target getLocation] x y
    set delayed [add_buffer clock_trunk_delay_$added $trunk_buffer $x $y $net]
    $input disconnect
    $input connect $delayed
    incr added
  }
  estimate_parasitics -placement
  lassign [clock_lead] registers slices
}
utl::info FLW 26 "$added balance buffers: registers [format %.3f $registers] ns, slice pins\
 [format %.3f $slices] ns"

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
