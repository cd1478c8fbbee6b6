# pfb_slice: antenna diodes outside their regions, replaced after the last repair round

# Every antenna round after detailed routing (route.tcl, route_fix.tcl and
# both repair rounds) places its diodes with the fences released, beside
# whatever gate is over the ratio. On the release slice 128 of them stood in
# a region where their net's copy may not stand and 4 in a channel. This
# stage takes the TMR region check's list of such diodes, removes them and
# protects their gates from inside the regions. It runs after the last
# repair round, because each round's own antenna repair could place new
# diodes anywhere, and before the fillers take the free sites.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common congestion_policy.tcl]
pfb::allow_congestion_after_repair

set block [ord::get_db_block]

# Regions as the check reads them
# The check places a cell in domain d's region when its box lies inside the
# bounding box of d's fence rectangles, as recorded by the floorplan.
set region_boxes [dict create]
foreach domain $pfb_slice::domains {
  set xs {}
  set ys {}
  foreach box [pfb::fence_boxes domain_$domain] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  dict set region_boxes $domain [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                                   [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc region_of_box {x0 y0 x1 y1} {
  dict for {domain box} $::region_boxes {
    lassign $box rx0 ry0 rx1 ry1
    if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
      return $domain
    }
  }
  return ""
}

proc region_of_inst {inst} {
  set box [$inst getBBox]
  return [region_of_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Fences for the new cells alone
# The fences come back from the floorplan's record with empty groups, and
# only the cells that this stage adds or moves join them. They go again
# before the router's antenna repair, which finds no site for its diodes
# inside a fence (DPL-0036).
proc restore_fences {} {
  set block [ord::get_db_block]
  foreach domain $pfb_slice::domains {
    set region [odb::dbRegion_create $block domain_$domain]
    $region setRegionType EXCLUSIVE
    foreach box [pfb::fence_boxes domain_$domain] {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    odb::dbGroup_create $region domain_$domain
  }
}

# Legalisation of the given cells alone, with the tool's own legaliser
# (regions.tcl wraps detailed_placement to assign every cell a region)
proc legalise_only {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  pfb::legalise
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Gate nearest to a diode on its net
proc nearest_gate {net x y} {
  set best ""
  set gate "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$iterm getAvgXY] - gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set gate $iterm
    }
  }
  return $gate
}

# A new diode on NET beside GATE, in the group of the nearest region among
# DOMAINS
proc place_diode {net gate domains} {
  set block [ord::get_db_block]
  lassign [$gate getAvgXY] - x y
  set best ""
  foreach domain $domains {
    set group [$block findGroup domain_$domain]
    set distance [pfb::region_distance [$group getRegion] $x $y]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $group
    }
  }
  set index 0
  while {[$block findInst antenna_region_[incr index]] ne "NULL"} {}
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] antenna_region_$index]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [lindex [pfb::signal_iterms $diode INPUT] 0] connect $net
  $chosen addInst $diode
  pfb::pull_into_region $diode
  return $diode
}

# Diodes that fail the region check
# The list is the check's own output (check_tmr_regions.py --all). A diode
# may stand in the region of the copy that its net carries, or of the one
# domain that the net serves; where the check names no domains served (a
# diode in a channel), the net's sinks are traced here.
set foreign {}
set others 0
foreach failure [pfb_slice::region_failures $::env(DIODE_REGION_LIST)] {
  lassign $failure kind name master copy sinks served
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL" || [$master_object getType] ne "CORE_ANTENNACELL"} {
    incr others
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 173 "diode $name of the region check is not in the database"
  }
  set net [[lindex [pfb::signal_iterms $inst INPUT] 0] getNet]
  if {$kind eq "serves"} {
    set allowed [list $served]
  } elseif {$kind in {channel region} && $copy ne ""} {
    set allowed [list $copy]
    if {$kind eq "channel"} {
      set sinks [join [pfb_slice::net_sinks $net] ,]
    }
    if {[regexp {^[abc]$} $sinks] && $sinks ne $copy} {
      lappend allowed $sinks
    }
  } elseif {$kind eq "channel"} {
    lassign [pfb_slice::diode_domains $net] - allowed
  } else {
    set allowed {}
  }
  if {[llength $allowed] == 0} {
    utl::error FLW 174 "no region where diode $name may stand ($kind, copy '$copy')"
  }
  lappend foreign [list $inst $net $allowed]
}
utl::info FLW 177 "[llength $foreign] diodes outside their regions, $others other cells left to the check"
if {$others > 0} {
  utl::warn FLW 178 "$others cells other than diodes fail the region check; this stage leaves them"
}

# Router settings of both steps below
set round $::env(DIODE_ROUND)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_diodes_${round}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -drc_report_iter_step 5]

# Replacement
# Each diode goes. Its gate, the nearest on its net, is protected in one of
# three ways. A gate in a region where the net's diodes may stand gets a new
# diode beside it, in that region. A gate in another domain's region (the
# voter inputs of slice run 13) moves with every load of its net in that
# region behind a buffer in the region of the net's copy, as at global route,
# and the router's diodes for the new net may then stand beside it. A gate
# outside every region, such as a tied SRAM pin above the fences, gets its
# tie cell, when one drives it alone, at the nearest point of the tie cell's
# own region, and otherwise a new diode there.
#
# Only the nets whose loads moved and the tie nets lose their wires. A net
# that only loses a diode and gains another keeps its wires, and the router
# connects the new diode, because a voter net routed again after the
# fabric is full comes back much longer: in the first trial of this stage
# net3792 went from 0.25 to 0.47 pF for a diode moved out of a channel. For
# the same reason the split buffer stands beside the net's driver, so that
# the new long wire hangs on a buf_4 and not on the copy's flop.
if {[llength $foreign] > 0} {
  restore_fences
  global_route -start_incremental

  set moved {}
  set ties {}
  set splits [dict create]
  set beside [dict create]
  foreach entry $foreign {
    lassign $entry inst net allowed
    lassign [$inst getLocation] x y
    set gate [nearest_gate $net $x $y]
    if {$gate eq "NULL"} {
      utl::error FLW 179 "diode [$inst getName] on [$net getName] protects no gate"
    }
    odb::dbInst_destroy $inst
    lassign [$gate getAvgXY] - gate_x gate_y
    set gate_region [region_of_box $gate_x $gate_y $gate_x $gate_y]
    set key "[$net getName] [[$gate getInst] getName]"
    if {$gate_region ne "" && $gate_region ni $allowed} {
      set carried [lindex [pfb_slice::diode_domains $net] 0]
      if {$carried ni $allowed} {
        utl::error FLW 180 "[$net getName] carries copy '$carried', the region check says $allowed"
      }
      dict set splits "[$net getName] $gate_region" [list $net $gate_region $carried]
      continue
    }
    if {$gate_region eq ""} {
      set driver ""
      set gates 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          incr gates
        }
      }
      if {$driver ne "" && $gates == 1 && [string match sg13g2_tie* [[$driver getMaster] getName]]
          && [lsearch -exact $moved $driver] < 0} {
        set domain [pfb::domain_of_cell $driver pfb_slice::cell_domain pfb_slice::group_domain]
        if {$domain in $allowed} {
          $driver setLocation $gate_x $gate_y
          [$block findGroup domain_$domain] addInst $driver
          pfb::pull_into_region $driver
          lappend moved $driver
          lappend ties $driver
          continue
        }
      }
    }
    if {![dict exists $beside $key]} {
      dict set beside $key 1
      lappend moved [place_diode $net $gate $allowed]
    }
  }

  # Every far region of a split net
  # A net split towards one region keeps its loads in the others on the flop.
  # In trial t3 net3732 (copy a) lost its loads in region b to a buffer but
  # kept those in region c, 740 um from the flop, and the router brought it
  # back at 0.38 pF on an sdfrbpq_1. Each far region's loads therefore go
  # behind a buffer of their own beside the driver, and the flop drives only
  # its own region's loads and the buffers.
  set diode_splits [dict size $splits]
  dict for {key split} $splits {
    lassign $split net domain carried
    foreach far [pfb_slice::load_regions $net] {
      if {$far ne $carried && ![dict exists $splits "[$net getName] $far"]} {
        dict set splits "[$net getName] $far" [list $net $far $carried]
      }
    }
  }

  set split_count 0
  set rerouted {}
  dict for {key split} $splits {
    lassign $split net domain carried
    lappend moved [pfb_slice::split_loads $net $domain $carried 1]
    lappend rerouted $net
    incr split_count
  }
  foreach tie $ties {
    foreach output [pfb::signal_iterms $tie OUTPUT] {
      lappend rerouted [$output getNet]
    }
  }
  global_connect
  legalise_only $moved
  pfb::remove_fences
  check_placement -verbose
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 181 "[llength $foreign] diodes removed, [dict size $beside] new diodes in their regions,\
   $split_count sets of loads split off ([expr {$split_count - $diode_splits}] of them in far regions without a\
   diode), [llength $ties] tie cells moved; [llength $rerouted] routed nets cleared"

  detailed_route {*}$route_args
}

# Antenna round with the diodes kept in their regions
# The router's own repair places the diodes that the new routes need with
# the fences released; each of them that stands where its net's diodes may
# not is replaced by one beside its gate in a region where they may, and
# the router connects it. The router's passes after the repair can leave
# another net over the ratio (state_a[109] in trial t3), but a second
# repair_antennas in one session crashes (signal 11 in
# RepairAntennas::setDiodeLoc, trial t4). The recipe therefore runs this
# stage twice, each time in a session of its own, and the second run gets
# the region check of the first one's result.
#
# With nothing to replace and no net over the ratio the routes stay as they
# are, since the router takes the clk net off its pin on this slice
# whenever it runs (slice run 17 and trials t2 and t3 of this stage), and
# the open-net check then spends about 10 minutes routing it again.
set violations [check_antennas]
utl::info FLW 182 "round $round: $violations nets over the antenna ratio before the antenna repair"
if {$violations == 0 && [llength $foreign] == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
if {$violations > 0} {
  set before [pfb::instance_masters $block]
  repair_antennas -allow_congestion
  restore_fences
  global_route -start_incremental
  set replaced {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set net [[lindex [pfb::signal_iterms $inst INPUT] 0] getNet]
    lassign [pfb_slice::diode_domains $net] carried allowed
    set here [region_of_inst $inst]
    if {[llength $allowed] == 0 || $here in $allowed} {
      continue
    }
    lassign [$inst getLocation] x y
    set gate [nearest_gate $net $x $y]
    odb::dbInst_destroy $inst
    lappend replaced [place_diode $net $gate $allowed]
  }
  global_connect
  legalise_only $replaced
  pfb::remove_fences
  check_placement -verbose
  global_route -end_incremental
  utl::info FLW 183 "round $round: [llength $replaced] of the router's new diodes replaced in their regions"
  detailed_route {*}$route_args
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_diodes_$round.log]
utl::info FLW 184 "round $round: $violations nets over the antenna ratio at the end"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
