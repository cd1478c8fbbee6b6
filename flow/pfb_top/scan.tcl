# pfb_top scan chains, stitched by location after global placement

source [file join [file dirname [info script]] .. common util.tcl]

namespace eval pfb_top {}

proc pfb_top::centre {inst} {
  lassign [pfb::box_of $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc pfb_top::net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [pfb::block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc pfb_top::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc pfb_top::add_cell {master_name name x y group} {
  set inst [odb::dbInst_create [pfb::block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [pfb::dbu $x] [pfb::dbu $y]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

# Chain order
# The domains are bands along the spine and the chain ports sit on the west
# edge, so each run of flops goes east along the north half of its set and
# back west along the south half. Each half snakes across columns 10 um wide.
set pfb_top::column_width 10.0

proc pfb_top::leg {flops direction} {
  variable column_width
  set keyed {}
  foreach inst $flops {
    lassign [pfb_top::centre $inst] x y
    set column [expr {int($x / $column_width)}]
    set across [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $across $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc pfb_top::by_y {flops} {
  set keyed [lmap inst $flops {list [lindex [pfb_top::centre $inst] 1] $inst}]
  return [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]
}

proc pfb_top::out_and_back {flops} {
  set sorted [pfb_top::by_y $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pfb_top::leg [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [pfb_top::leg [lrange $sorted $half end] -1]]
}

# Synchronisers
# A reset synchroniser's first stage is followed in its chain by its own
# second stage, wherever placement put the two. No chain then ends on a first
# stage, and in functional mode the first stage feeds only the second. The
# second stages are taken out ahead of the split, so that a pair never falls
# into two chains.
proc pfb_top::second_stages {flops} {
  set seconds [dict create]
  set others {}
  foreach inst $flops {
    if {[regexp {^(.*/u_(core|axi)_sync)/q\$} [$inst getName] -> prefix]} {
      dict set seconds $prefix $inst
    } else {
      lappend others $inst
    }
  }
  return [list $others $seconds]
}

proc pfb_top::pair_synchronisers {members seconds_name} {
  upvar $seconds_name seconds
  set paired {}
  foreach inst $members {
    lappend paired $inst
    if {[regexp {^(.*/u_(core|axi)_sync)/stage_1} [$inst getName] -> prefix]} {
      if {![dict exists $seconds $prefix]} {
        error "no second stage for [$inst getName]"
      }
      lappend paired [dict get $seconds $prefix]
      dict unset seconds $prefix
    }
  }
  return $paired
}

# Port buffers
# Each chain port gets a buffer at its pin on the west edge. The tie cells
# that held the outputs low in the RTL are removed.
proc pfb_top::port_buffer {port_name} {
  set block [pfb::block]
  set bpin [lindex [[$block findBTerm $port_name] getBPins] 0]
  set pin_box [$bpin getBBox]
  set core [$block getCoreArea]
  set name [string map {[ _ ] {}} $port_name]_buffer
  return [pfb_top::add_cell sg13g2_buf_2 $name [pfb::microns [$core xMin]] \
    [pfb::microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] NULL]
}

proc pfb_top::port_net {port_name} {
  return [[[pfb::block] findBTerm $port_name] getNet]
}

proc pfb_top::free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      error "[$net getName] is driven by [$driver getName], not a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
}

# Scan enable trees
# Functional mode holds scan_en low by case analysis, so the resizer leaves
# each domain's enable unbuffered. The loads are split in halves across their
# wider spread until at most 8 remain in a group, and each group gets a
# buffer at its centre, level by level up to the domain's enable net.
proc pfb_top::groups_of {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [pfb_top::centre [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [pfb_top::centre [$iterm getInst]] 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [pfb_top::centre [$iterm getInst]] $axis] $iterm}]
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pfb_top::groups_of [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [pfb_top::groups_of [lrange $sorted $half end] $size]]
}

proc pfb_top::buffer_tree {net prefix} {
  set block [pfb::block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > 8} {
    set inputs {}
    set index 0
    foreach group [pfb_top::groups_of $loads 8] {
      set name ${prefix}_${level}_$index
      set centres [lmap iterm $group {pfb_top::centre [$iterm getInst]}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $group]}]
      set buffer [pfb_top::add_cell sg13g2_buf_4 $name $x $y NULL]
      set branch [odb::dbNet_create $block ${name}_out]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr index
      incr count
    }
    set loads $inputs
    incr level
  }
  return $count
}

# Flops by domain and clock
# A flop's clock is core_clk from the clock mux, or axi_clk from its own
# domain's clock gate. Anything else stops the flow.
set block [pfb::block]
set domains {a b c}
set core_driver u_clock_mux/u_cell
foreach domain $domains {
  set flops($domain,core) {}
  set flops($domain,axi) {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^domain_([abc])_} [pfb::group_name $inst] -> domain] ||
      ![string match u_domain_${domain}/* $name]} {
    error "scan flop $name is outside its domain's fence"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver ""
  if {$clock_net ne "NULL"} {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
  }
  if {$driver eq $core_driver} {
    lappend flops($domain,core) $inst
  } elseif {$driver eq "u_domain_${domain}/u_axi_clock_gate/u_cell"} {
    lappend flops($domain,axi) $inst
  } else {
    error "scan flop $name is clocked from '$driver', neither the clock mux nor its domain's clock gate"
  }
}

# Stitching
# Each domain has two chains of near equal length. The first takes the AXI
# flops and then core flops from the north of the band, the second the rest.
# Where the first changes from axi_clk to core_clk, a lockup latch clocked by
# axi_clk and open while it is low holds the last AXI bit for half a scan
# period. The gated clock can then run later or earlier than core_clk by
# anything short of half a period without a hold miss on that hop. The latch
# sits at the first core flop, because its output has only half a period to
# get there, and its reset is tied off.
set chain 24
set total 0
foreach domain $domains {
  set enable [$block findNet u_domain_${domain}/scan_enable]
  if {$enable eq "NULL"} {
    error "no net u_domain_${domain}/scan_enable"
  }
  lassign [pfb_top::second_stages $flops($domain,axi)] axi_flops axi_seconds
  lassign [pfb_top::second_stages $flops($domain,core)] core_flops core_seconds
  set core_flops [pfb_top::by_y $core_flops]
  set size [expr {[llength $flops($domain,axi)] + [llength $flops($domain,core)]}]
  set room [expr {($size + 1) / 2 - [llength $flops($domain,axi)]}]
  if {$room < 0} {
    error "domain $domain has more AXI flops than half its chains"
  }
  set first_size 0
  foreach inst $core_flops {
    if {$room <= 0} {
      break
    }
    incr room -1
    if {[regexp {^(.*/u_(core|axi)_sync)/stage_1} [$inst getName] -> prefix] &&
        [dict exists $core_seconds $prefix]} {
      incr room -1
    }
    incr first_size
  }

  set segments(0) [list [pfb_top::pair_synchronisers [pfb_top::out_and_back $axi_flops] axi_seconds] \
    [pfb_top::pair_synchronisers [pfb_top::out_and_back [lrange $core_flops 0 [expr {$first_size - 1}]]] core_seconds]]
  set segments(1) [list [pfb_top::pair_synchronisers [pfb_top::out_and_back [lrange $core_flops $first_size end]] core_seconds]]
  if {[dict size $axi_seconds] + [dict size $core_seconds] > 0} {
    error "synchroniser stages without their first stage in domain $domain"
  }

  foreach part {0 1} {
    set input [pfb_top::port_buffer "scan_in\[$chain\]"]
    pfb_top::connect $input A [pfb_top::port_net "scan_in\[$chain\]"]
    set previous [pfb_top::net_of $input X]
    set path [list $input]
    set count 0
    foreach members $segments($part) {
      if {[llength $path] > 1} {
        set next [lindex $members 0]
        lassign [pfb_top::centre $next] x y
        set latch [pfb_top::add_cell sg13g2_dllrq_1 u_domain_${domain}/scan_lockup $x $y [$next getGroup]]
        set latch_tie [pfb_top::add_cell sg13g2_tiehi u_domain_${domain}/scan_lockup_tie $x $y [$next getGroup]]
        pfb_top::connect $latch D $previous
        pfb_top::connect $latch GATE_N [[[lindex $path end] findITerm CLK] getNet]
        pfb_top::connect $latch RESET_B [pfb_top::net_of $latch_tie L_HI]
        set previous [pfb_top::net_of $latch Q]
        lappend path $latch
      }
      foreach inst $members {
        pfb_top::connect $inst SCD $previous
        pfb_top::connect $inst SCE $enable
        set previous [pfb_top::net_of $inst Q]
        lappend path $inst
        incr count
      }
    }
    if {[string match */stage_1* [[lindex $path end] getName]]} {
      error "chain $chain ends on synchroniser stage [[lindex $path end] getName]"
    }
    set output [pfb_top::port_buffer "scan_out\[$chain\]"]
    pfb_top::free_output [pfb_top::port_net "scan_out\[$chain\]"]
    pfb_top::connect $output X [pfb_top::port_net "scan_out\[$chain\]"]
    pfb_top::connect $output A $previous
    lappend path $output

    # Longest hop
    set longest 0.0
    set longest_at ""
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      lassign [pfb_top::centre $from] x0 y0
      lassign [pfb_top::centre $to] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$hop > $longest} {
        set longest $hop
        set longest_at "[$from getName] to [$to getName]"
      }
    }
    utl::info FLW 60 [format "chain %d (domain %s): %d flops, longest hop %.1f um (%s)" \
      $chain $domain $count $longest $longest_at]
    incr total $count
    incr chain
  }
}
utl::info FLW 61 "scan chains: [expr {$chain - 24}] stitched, $total flops"

foreach domain $domains {
  set count [pfb_top::buffer_tree [$block findNet u_domain_${domain}/scan_enable] \
    u_domain_${domain}/scan_enable_tree]
  utl::info FLW 62 "scan enable of domain $domain: $count buffers"
}
global_connect

# Stitching check
# Every scan flop has a driven scan input, and its scan enable leads back
# through buffers only to its own domain's enable.
proc pfb_top::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

set faults 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  regexp {^u_domain_([abc])/} [$inst getName] -> domain
  set data [[$inst findITerm SCD] getNet]
  if {$data eq "NULL" || [pfb_top::driver_of $data] eq "NULL"} {
    utl::warn FLW 63 "scan input of [$inst getName] is not driven"
    incr faults
  }
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && [string match u_domain_${domain}/scan_enable_tree_* [$net getName]]} {
    set net [[[pfb_top::driver_of $net] getInst] findITerm A]
    set net [$net getNet]
  }
  if {$net eq "NULL" || [$net getName] ne "u_domain_${domain}/scan_enable"} {
    utl::warn FLW 64 "scan enable of [$inst getName] does not come from u_domain_${domain}/scan_enable"
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 65 "$faults scan pins are undriven or take another domain's enable"
}
utl::info FLW 66 "every scan flop has a driven scan input and its own domain's scan enable"
