# pfb_slice antenna repair at global route: every diode in its own copy's region

# A diode on a net stands for a strike on that net's copy. Beside the gate of
# another domain's voter it puts two copies of one bit in reach of a single
# strike, as 36 diodes of the router's repair after detailed routing did in
# slice run 13, where the fences are released. Here they still hold: each
# gate that the global route leaves over the antenna ratio in a region where
# no diode of its net may stand is first moved behind a buffer of its own,
# and the diodes that repair_antennas puts beside the gates then join the
# region of the copy that they carry or of the one domain that they serve.

# Domain of the fence region that holds a point, or an empty string
proc pfb_slice::region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    set domain [pfb_slice::group_domain [$region getName]]
    if {$domain eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $domain
      }
    }
  }
  return ""
}

proc pfb_slice::find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

# Gate pins over the ratio, from a check_antennas report: a list of nets,
# each with its violating pins. Every line must be one that the checker
# writes, and the nets over the ratio must number what check_antennas
# returned (EXPECTED), so that a report in another format stops the stage
# instead of leaving gates unrepaired.
proc pfb_slice::antenna_gates {report expected} {
  if {![file exists $report]} {
    utl::error FLW 168 "no antenna report at $report"
  }
  set gates [dict create]
  set listed 0
  set net_name ""
  set pin_name ""
  set layer ""
  set number 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Net: (\S+)$} $line -> net_name]} {
      incr listed
      set pin_name ""
      set layer ""
      continue
    }
    if {$net_name ne "" && [regexp {^  Pin:\s+(\S+) \(\S+\)$} $line -> pin_name]} {
      set layer ""
      continue
    }
    if {$pin_name ne "" && [regexp {^    Layer: (\S+)$} $line -> layer]} {
      continue
    }
    if {$layer ne "" && [regexp {^      (?:Partial|Cumulative) area ratio:\s+[0-9]+\.[0-9]+$} $line]} {
      continue
    }
    if {$layer ne "" && [regexp {^      Required ratio:\s+[0-9]+\.[0-9]+ \((?:Gate|Cumulative|Side|Cumulative side) area\) ?(\(VIOLATED\))?$} \
                           $line -> violated]} {
      if {$violated ne "" && (![dict exists $gates $net_name] || $pin_name ni [dict get $gates $net_name])} {
        dict lappend gates $net_name $pin_name
      }
      continue
    }
    close $stream
    utl::error FLW 169 "line $number of $report not read: '$line'"
  }
  close $stream
  if {$listed != $expected || [dict size $gates] != $expected} {
    utl::error FLW 170 "$report lists $listed nets, [dict size $gates] of them over the ratio,\
 where check_antennas found $expected"
  }
  return $gates
}

proc pfb_slice::pin_iterm {pin_name} {
  set split [string last / $pin_name]
  set inst [pfb_slice::find_named Inst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

# Domains of the final sinks of a net through repeaters, diodes left out
# (as the region check leaves them out); an empty entry stands for a sink of
# no domain
proc pfb_slice::net_sinks {net} {
  set domains {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set domain [pfb_slice::port_domain [$bterm getName]]
        if {$domain ni $domains} {
          lappend domains $domain
        }
      }
    }
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [[$load getMaster] getType] eq "CORE_ANTENNACELL"
          || [dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[pfb::is_repeater [$load getMaster]]} {
        set output [lindex [pfb::signal_iterms $load OUTPUT] 0]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
        continue
      }
      set domain [pfb::domain_of_cell $load pfb_slice::cell_domain pfb_slice::group_domain]
      if {$domain ni $domains} {
        lappend domains $domain
      }
    }
  }
  return $domains
}

# Domains whose regions a diode on NET may stand in: the copy that the net
# carries, and the one domain of all its final sinks
proc pfb_slice::diode_domains {net} {
  set carried [pfb::source_domain $net pfb_slice::cell_domain pfb_slice::port_domain \
                 pfb_slice::group_domain]
  set sinks [pfb_slice::net_sinks $net]
  set allowed {}
  if {$carried ne ""} {
    lappend allowed $carried
  }
  if {[llength $sinks] == 1 && [lindex $sinks 0] ne "" && [lindex $sinks 0] ni $allowed} {
    lappend allowed [lindex $sinks 0]
  }
  return [list $carried $allowed]
}

# Gates in a foreign region behind a buffer
# Every load of the net that stands in the region of DOMAIN moves behind one
# buffer in the region of the net's copy (CARRIED), at the point nearest to
# those loads, or with AT_DRIVER beside the net's driver. The new net serves
# one domain alone, so its diodes may stand beside its gates, and the
# buffer's own input sits in the copy's region.
proc pfb_slice::split_loads {net domain carried {at_driver 0}} {
  set block [ord::get_db_block]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {[pfb_slice::region_at $x $y] eq $domain} {
      lappend loads $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  set index 0
  while {[$block findInst antenna_split_[incr index]] ne "NULL"} {}
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] antenna_split_$index]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  if {$at_driver} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        $buffer setLocation $x $y
      }
    }
  }
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block antenna_split_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$block findGroup domain_$carried] addInst $buffer
  pfb::pull_into_region $buffer
  utl::info FLW 164 "[llength $loads] loads of [$net getName] in region $domain moved behind\
 antenna_split_$index in region $carried"
  return $buffer
}

# Regions that hold gates of a net, diodes left out
proc pfb_slice::load_regions {net} {
  set domains {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set domain [pfb_slice::region_at $x $y]
    if {$domain ne "" && $domain ni $domains} {
      lappend domains $domain
    }
  }
  return $domains
}

# Gates over the ratio in a region where no diode of their net may stand
proc pfb_slice::split_foreign_gates {report violations} {
  set split 0
  dict for {net_name pins} [pfb_slice::antenna_gates $report $violations] {
    set net [pfb_slice::find_named Net $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 161 "net $net_name of the antenna report not found"
    }
    lassign [pfb_slice::diode_domains $net] carried allowed
    set foreign {}
    foreach pin_name $pins {
      set iterm [pfb_slice::pin_iterm $pin_name]
      if {$iterm eq "NULL"} {
        utl::error FLW 162 "pin $pin_name of the antenna report not found"
      }
      lassign [$iterm getAvgXY] - x y
      set domain [pfb_slice::region_at $x $y]
      if {$domain ne "" && $domain ni $allowed && $domain ni $foreign} {
        lappend foreign $domain
      }
    }
    if {[llength $foreign] == 0} {
      continue
    }
    if {$carried eq ""} {
      utl::warn FLW 163 "$net_name carries no single copy, its gates in region $foreign stay"
      continue
    }
    foreach domain $foreign {
      pfb_slice::split_loads $net $domain $carried
      incr split
    }
  }
  if {$split > 0} {
    global_connect
  }
  return $split
}

# Group of the nearest region to a point, among DOMAINS
proc pfb_slice::nearest_group {x y domains} {
  set block [ord::get_db_block]
  set best ""
  foreach domain $domains {
    set group [$block findGroup domain_$domain]
    set distance [pfb::region_distance [$group getRegion] $x $y]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $group
    }
  }
  return $chosen
}

# Diodes in their regions
# repair_antennas puts each diode beside its gate and legalises it with no
# group, so it may stand in a channel or in the region of a domain that it
# does not serve. Each diode joins the group of the nearest region where it
# may stand, and the wrapped legaliser pulls it in, which is beside its gate
# wherever the split above has done its work. A diode on a net that every
# domain shares (scan enable, test mode) may stand in any region and keeps
# the one it is in.
proc pfb_slice::group_diodes {} {
  set block [ord::get_db_block]
  set grouped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" || [$inst getGroup] ne "NULL"} {
      continue
    }
    set net [[lindex [pfb::signal_iterms $inst INPUT] 0] getNet]
    lassign [pfb_slice::diode_domains $net] carried allowed
    lassign [$inst getLocation] x y
    if {[llength $allowed] == 0} {
      set here [pfb_slice::region_at $x $y]
      set allowed [expr {$here ne "" ? $here : $pfb_slice::domains}]
    }
    set chosen [pfb_slice::nearest_group $x $y $allowed]
    $inst setPlacementStatus PLACED
    $chosen addInst $inst
    incr grouped
  }
  return $grouped
}

# Two rounds, since a diode pulled away from its gate may no longer protect it
proc pfb_slice::repair_antennas_in_regions {report_stem} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/${report_stem}_0.log]
  utl::info FLW 165 "$violations nets over the antenna ratio at global route"
  for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    global_route -start_incremental
    set split [pfb_slice::split_foreign_gates $::env(REPORTS_DIR)/${report_stem}_[expr {$round - 1}].log \
                 $violations]
    detailed_placement
    global_route -end_incremental
    utl::info FLW 166 "round $round: $split sets of gates in a foreign region split off behind a buffer"

    repair_antennas sg13g2_antennanp -iterations 2
    global_route -start_incremental
    set grouped [pfb_slice::group_diodes]
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/${report_stem}_$round.log]
    utl::info FLW 167 "round $round: $grouped diodes legalised in their regions,\
 $violations nets over the antenna ratio"
  }
  return $violations
}

# Failures of the TMR region check, from its output with --all: a list of
# {kind name master copy sinks served}, where copy is the one copy that the
# cell carries (empty for voted copies or a shared input), sinks the
# domains served as the check prints them for a cell in the wrong region,
# and served the one domain of a cell that serves it alone. Every line after
# the check's first must be read, the check must end with its verdict, and
# the failures read must number what it counted.
proc pfb_slice::region_failures {path} {
  if {![file exists $path]} {
    utl::error FLW 171 "no region check list at $path"
  }
  set stream [open $path]
  set started 0
  set verdict ""
  set shown -1
  set total -1
  set failures {}
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {!$started} {
      set started [string match "check_tmr_regions: *" $line]
      if {!$started} {
        continue
      }
    }
    if {[regexp {^check_tmr_regions: (PASS|FAIL): } $line -> verdict]
        || [regexp {^check_tmr_regions: first ([0-9]+) of ([0-9]+) failures:$} $line -> shown total]
        || [regexp {^check_tmr_regions: \S+ from \S+, regions from } $line]
        || [regexp {^check_tmr_regions: [0-9]+ cells checked } $line]
        || [regexp {^(?:region [abc] \(\w+\)|channel [abc]\|[abc]): [-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ um$} $line]} {
      continue
    }
    set copy ""
    set sinks ""
    set served ""
    set what {carries (?:copy ([abc])|voted copies|a shared input)}
    if {[regexp {^  (unparsed|undecided) (\S+) \((\S+)\): .+$} $line -> kind name master]
        || [regexp "^  (channel) (\\S+) \\((\\S+)\\) $what and stands in channel \[abc\]\\|\[abc\]\$" \
              $line -> kind name master copy]
        || [regexp "^  (region) (\\S+) \\((\\S+)\\) $what and stands .+ \\(sinks (\[^()\]*)\\)\$" \
              $line -> kind name master copy sinks]
        || [regexp "^  (serves) (\\S+) \\((\\S+)\\) $what to domain (\[abc\]) alone and stands .+\$" \
              $line -> kind name master copy served]} {
      lappend failures [list $kind $name $master $copy $sinks $served]
      continue
    }
    close $stream
    utl::error FLW 172 "line $number of the region check $path not read: '$line'"
  }
  close $stream
  if {$verdict eq "" || ($verdict eq "FAIL" && $shown < 0) || $shown != $total} {
    utl::error FLW 175 "the region check in $path did not end with its verdict and full list"
  }
  if {[llength $failures] != max($total, 0)} {
    utl::error FLW 176 "$path lists $total failures, [llength $failures] read"
  }
  return $failures
}
