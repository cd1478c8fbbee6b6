# Floorplan and scan targets of pfb_slice, held against a placed database
#
#   PFB_DB=build/pfb_slice/placed.odb PFB_CONFIG=flow/pfb_slice/config.mk \
#     openroad -no_init -exit scripts/check_floorplan.tcl
#
# PFB_FINAL=1 holds the utilisation to its whole window, for the final database.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok:   $message"
}
proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

foreach name {PFB_DB PFB_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name does not name an existing file"
    finish
  }
}

# Flow settings
set settings [dict create]
set config [open $::env(PFB_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set limits_file [file join [file dirname [info script]] .. signoff pfb_slice.limits.toml]
if {![file exists $limits_file]} {
  fail "limits file $limits_file is missing"
  finish
}
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer

read_db $::env(PFB_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
proc overlaps_any {box pieces} {
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
proc um {dbu} {
  global units
  return [expr {double($dbu) / $units}]
}

# Routing layers
foreach {name expected} [list MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER $top_layer] {
  if {[dict exists $settings $name] && [dict get $settings $name] eq $expected} {
    pass "$name is $expected"
  } else {
    fail "$name should be $expected in the flow settings"
  }
}
set top_routing [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top_routing) || ($supply && $level > $top_supply)} {
        incr high_pins
      }
    }
  }
}
set high_grid 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
        incr high_grid
      }
    }
  }
}
if {$high_pins == 0 && $high_grid == 0} {
  pass "signals up to $top_layer, supply up to $top_supply_layer"
} else {
  fail "$high_pins pin shapes and $high_grid grid shapes above the allowed layers"
}

# Macros
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macro_of {domain} {
  global macros
  foreach inst $macros {
    if {[string match "u_domain_${domain}/*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}
set expected_side {a {R90 west} b {R0 north} c {R270 east}}
# SRAM c stands 1.44 um off the east edge, so that its pins lie inside their
# global-route cell
set tolerance 2.0
foreach domain {a b c} {
  set inst [macro_of $domain]
  if {$inst eq ""} {
    fail "no SRAM under u_domain_$domain"
    continue
  }
  lassign [dict get $expected_side $domain] orient side
  set box [$inst getBBox]
  set flush [dict create \
    west [expr {abs([um [$box xMin]] - [um [$core xMin]]) <= $tolerance}] \
    east [expr {abs([um [$box xMax]] - [um [$core xMax]]) <= $tolerance}] \
    north [expr {abs([um [$box yMax]] - [um [$core yMax]]) <= $tolerance}]]
  if {[$inst getOrient] ne $orient} {
    fail "SRAM $domain is [$inst getOrient], should be $orient"
  } elseif {![dict get $flush $side] || ![dict get $flush north]} {
    fail "SRAM $domain is not flush with the $side and north core edges"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "SRAM $domain is [$inst getPlacementStatus], should be locked"
  } else {
    pass "SRAM $domain $orient against the $side edge"
  }
}

# Domain fences
# The fence rectangles are recorded in the database when the floorplan makes
# them. The regions themselves are removed before legalisation, so where they
# still exist they must be exclusive and match the record.
set fence_box [dict create]
set fence_pieces [dict create]
foreach domain {a b c} {
  set record [odb::dbStringProperty_find $block pfb_fence_domain_$domain]
  if {$record eq "NULL"} {
    continue
  }
  set pieces [$record getValue]
  set region [$block findRegion domain_$domain]
  if {$region ne "NULL"} {
    set drawn [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      fail "fence domain_$domain is not exclusive"
    } elseif {[lsort $drawn] ne [lsort $pieces]} {
      fail "fence domain_$domain differs from its record"
    }
  }
  dict set fence_pieces $domain $pieces
  dict set fence_box $domain [list \
    [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]] \
    [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]] \
    [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]] \
    [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]]
}
if {[dict size $fence_box] != 3} {
  fail "expected fences domain_a, domain_b and domain_c, found [dict keys $fence_box]"
  finish
}
lassign [dict get $fence_box a] - - a_x1 -
lassign [dict get $fence_box b] b_x0 - b_x1 -
lassign [dict get $fence_box c] c_x0 - - -
if {$a_x1 < $b_x0 && $b_x1 < $c_x0} {
  pass [format "columns a, b, c west to east, channels %.1f and %.1f um" \
    [um [expr {$b_x0 - $a_x1}]] [um [expr {$c_x0 - $b_x1}]]]
} else {
  fail "fences are not three columns a, b, c from west to east with channels"
}

# The legaliser runs without the fences, so each domain's cells are held to
# their fence by position here.
proc inside {box pieces} {
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set domain_cells 0
set in_channel 0
set in_other 0
set example ""
# Repair names its buffers after the module of the net, so a buffer under
# u_domain_c may carry copy a; where buffers stand is judged by the copy they
# carry, in check_tmr_regions.py.
set repeaters 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^u_domain_([abc])/} [$inst getName] -> domain]} {
    continue
  }
  if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    incr repeaters
    continue
  }
  incr domain_cells
  set box [$inst getBBox]
  if {[inside $box [dict get $fence_pieces $domain]]} {
    continue
  }
  set other 0
  foreach neighbour {a b c} {
    if {$neighbour ne $domain && [overlaps_any $box [dict get $fence_pieces $neighbour]]} {
      set other 1
    }
  }
  if {$other} {
    incr in_other
    set example [$inst getName]
  } else {
    incr in_channel
  }
}
if {$in_other == 0} {
  pass "no domain cell in another domain's fence ($in_channel of $domain_cells at a fence edge or in a channel,\
 $repeaters buffers and inverters left to the TMR check)"
} else {
  fail "$in_other domain cells in another domain's fence (such as $example)"
}

# Keep-outs
# The rows stop at least 10 um short of every SRAM, so no legal cell can stand
# there. The fence regions exist only until legalisation, and while they do
# the cells are not yet on the rows, so only the rows are held; on a
# legalised database every cell is held as well.
set halo 10.0
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo * $units}] [expr {[$box yMin] - $halo * $units}] \
    [expr {[$box xMax] + $halo * $units}] [expr {[$box yMax] + $halo * $units}]]
}
set row_intrusions 0
foreach row [$block getRows] {
  if {[overlaps_any [$row getBBox] $keepouts]} {
    incr row_intrusions
  }
}
if {$row_intrusions == 0} {
  pass "no row within $halo um of an SRAM"
} else {
  fail "$row_intrusions rows within $halo um of an SRAM"
}
if {[llength [$block getRegions]] > 0} {
  puts "note: not legalised yet, so cell positions near the SRAMs are not held"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[overlaps_any [$inst getBBox] $keepouts]} {
      incr intruders
    }
  }
  if {$intruders == 0} {
    pass "no cell within $halo um of an SRAM"
  } else {
    fail "$intruders cells within $halo um of an SRAM"
  }
}

# Utilisation
# Standard cells over the core outside the SRAM outlines; fill and decap
# cells are not counted.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]
      || [string match *fill* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach macro $macros {
  set box [$macro getBBox]
  set free_area [expr {$free_area - [um [$box getDX]] * [um [$box getDY]]}]
}
set utilisation [expr {100.0 * $cell_area / $free_area}]
set message [format "utilisation %.1f%% (%.0f um2 of cells over %.0f um2 outside the SRAMs)" \
  $utilisation $cell_area $free_area]
# The window of 56 +/- 2 holds for the final database (PFB_FINAL=1). Tree,
# repair and hold cells add up to 20% of area after global placement, so an
# earlier database is held between 54 / 1.2 = 45% and the upper edge.
set final [expr {[info exists ::env(PFB_FINAL)] && $::env(PFB_FINAL)}]
if {abs($utilisation - 56.0) <= 2.0} {
  pass $message
} elseif {!$final && $utilisation >= 45.0 && $utilisation < 54.0} {
  pass "$message, within 45% to 58% before the tree and repairs"
} else {
  fail "$message, target 56 +/- 2 on the final database"
}

# Ports
set die_y0 [$die yMin]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong_edge {}
set wrong_column {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend wrong_edge $name
    continue
  }
  set box [$bpin getBBox]
  if {[$box yMin] != $die_y0} {
    lappend wrong_edge $name
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set domain ""
  if {[regexp {^(?:smp|coef|chan|rst)_([abc])_} $name -> domain]} {
  } elseif {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
    set domain [lindex {a b c} [expr {$chain / 2}]]
  } else {
    set domain b
  }
  lassign [dict get $fence_box $domain] x0 - x1 -
  if {$x < $x0 || $x > $x1} {
    lappend wrong_column $name
  }
  if {$name eq "clk" && abs($x - $centre) > 10.0 * $units} {
    lappend wrong_column $name
  }
}
if {[llength $wrong_edge] == 0} {
  pass "all ports on the south edge"
} else {
  fail "[llength $wrong_edge] ports off the south edge: [lrange $wrong_edge 0 9]"
}
if {[llength $wrong_column] == 0} {
  pass "each domain's ports on its own column, clock in the middle"
} else {
  fail "[llength $wrong_column] ports outside their column: [lrange $wrong_column 0 9]"
}

# Scan
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
if {$plain == 0 && $scan > 0} {
  pass "all $scan flops are scan flops"
} else {
  fail "$plain flops without scan ($scan with)"
}

# Scan chains
# Each chain is traced from its scan_in port through buffers and the SCD pins
# to its scan_out port. Every scan flop must lie on exactly one chain, in its
# own domain, with its SCE pin fed from its domain's scan enable.
# SCD pins and ports that a net reaches through buffers
proc reach {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $ports]
}
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set chained [dict create]
set chain_faults {}
for {set chain 0} {$chain < 6} {incr chain} {
  set domain [lindex {a b c} [expr {$chain / 2}]]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set ended 0
  while {1} {
    lassign [reach $net] next ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend chain_faults "chain $chain forks at [$net getName]"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend chain_faults "chain $chain meets [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    if {![string match "u_domain_${domain}/*" [$flop getName]]} {
      lappend chain_faults "chain $chain passes [$flop getName] outside domain $domain"
    }
    set enable [source_net [[$flop findITerm SCE] getNet]]
    if {$enable eq "NULL" || [$enable getName] ne "u_domain_${domain}/scan_enable"} {
      lappend chain_faults "[$flop getName] takes SCE from outside domain $domain"
    }
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended || $length == 0} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  puts "note: chain $chain, domain $domain: $length flops"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops on no chain"
}
if {[llength $chain_faults] == 0} {
  pass "six chains hold all [dict size $chained] scan flops, each in its own domain"
} else {
  fail "scan chains: [llength $chain_faults] faults, such as [lrange $chain_faults 0 2]"
}

finish
