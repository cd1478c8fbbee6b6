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
  dict set region_boxes $domain [pfb::fence_extent domain_$domain]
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
  set chosen [pfb_slice::nearest_group $x $y $domains]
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

# Protection of gates
# Each entry of ENTRIES is {net gate allowed}: a gate that lost its diode or
# is over the antenna ratio, and the regions where its net's diodes may
# stand. The gate is protected in one of three ways. A gate in a region
# where the net's diodes may stand gets a new diode beside it, in that
# region. A gate in another domain's region (the voter inputs of slice run
# 13) moves with every load of its net in that region behind a buffer in the
# region of the net's copy, as at global route, and a later diode on the new
# net may then stand beside it. A gate outside every region, such as
# a tied SRAM pin above the fences, gets its tie cell, when one drives it
# alone, at the nearest point of the tie cell's own region, and otherwise a
# new diode there. The diodes in REMOVED go first.
#
# Only the nets whose loads moved and the tie nets lose their wires. A net
# that only loses a diode or gains one keeps its wires, and the router
# connects the new diode, because a voter net routed again after the
# fabric is full comes back much longer: in the first trial of this stage
# net3792 went from 0.25 to 0.47 pF for a diode moved out of a channel. For
# the same reason the split buffer stands beside the net's driver, so that
# the new long wire hangs on a buf_4 and not on the copy's flop.
proc protect_gates {removed entries} {
  set block [ord::get_db_block]
  restore_fences
  global_route -start_incremental
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }

  set moved {}
  set ties {}
  set splits [dict create]
  set beside [dict create]
  foreach entry $entries {
    lassign $entry net gate allowed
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

  set rerouted {}
  dict for {key split} $splits {
    lassign $split net domain carried
    lappend moved [pfb_slice::split_loads $net $domain $carried 1]
    lappend rerouted $net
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
  return "[dict size $beside] new diodes in their regions, [dict size $splits] sets of loads split off\
 ([expr {[dict size $splits] - $diode_splits}] of them in far regions), [llength $ties] tie cells moved;\
 [llength $rerouted] routed nets cleared"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_diodes_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -drc_report_iter_step 5]

# Replacement of the listed diodes
# The check's failing diodes go, and their gates are protected as above.
if {[llength $foreign] > 0} {
  set removed {}
  set entries {}
  foreach entry $foreign {
    lassign $entry inst net allowed
    lassign [$inst getLocation] x y
    set gate [nearest_gate $net $x $y]
    if {$gate eq "NULL"} {
      utl::error FLW 179 "diode [$inst getName] on [$net getName] protects no gate"
    }
    lappend removed $inst
    lappend entries [list $net $gate $allowed]
  }
  set summary [protect_gates $removed $entries]
  utl::info FLW 181 "[llength $foreign] diodes removed, $summary"
  detailed_route {*}$route_args
}

# Antenna rounds
# Each gate that check_antennas finds over the ratio after the route is
# protected by the same rule, and the router connects the new cells. The
# router's own repair_antennas is not used here: on a database from which
# this session has removed instances it crashed in its first call on the
# slice of release-1.1 (signal 11 in RepairAntennas::setDiodeLoc), and in
# its second call in trial t4. A gate that one diode does not protect gets
# another in the next round. A net still over the ratio after the last
# round stops the stage.
#
# With nothing to replace and no net over the ratio the routes stay as they
# are, since the router takes the clk net off its pin on this slice
# whenever it runs (slice run 17 and trials t2 and t3 of this stage), and
# the open-net check then spends about 10 minutes routing it again.
set rounds $::env(DIODE_ROUNDS)
for {set round 0} {1} {incr round} {
  set report $::env(REPORTS_DIR)/drt_antennas_diodes_$round.log
  set violations [check_antennas -report_file $report]
  utl::info FLW 182 "round $round: $violations nets over the antenna ratio"
  if {$violations == 0 || $round == $rounds} {
    break
  }
  set entries {}
  dict for {net_name pins} [pfb_slice::antenna_gates $report $violations] {
    set net [pfb_slice::find_named Net $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 185 "net $net_name of the antenna report not found"
    }
    lassign [pfb_slice::diode_domains $net] carried allowed
    foreach pin_name $pins {
      set gate [pfb_slice::pin_iterm $pin_name]
      if {$gate eq "NULL"} {
        utl::error FLW 186 "pin $pin_name of the antenna report not found"
      }
      # A net that every domain shares may have its diode in any region,
      # as group_diodes allows at global route
      set gate_allowed $allowed
      if {[llength $gate_allowed] == 0} {
        lassign [$gate getAvgXY] - x y
        set here [region_of_box $x $y $x $y]
        set gate_allowed [expr {$here ne "" ? $here : $pfb_slice::domains}]
      }
      lappend entries [list $net $gate $gate_allowed]
    }
  }
  set summary [protect_gates {} $entries]
  utl::info FLW 183 "round [expr {$round + 1}]: [llength $entries] gates over the ratio, $summary"
  detailed_route {*}$route_args
}

if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_diodes_failed.odb
  utl::error FLW 184 "$violations nets over the antenna ratio after $rounds rounds, see $report;\
 the database is in 5_2_route_diodes_failed.odb"
}
if {$round > 0 || [llength $foreign] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
