# pfb_slice repair on the routed database: sizing, slow corner alone

# The routed slice of run 13 missed setup at sign-off by 0.452 ns on 37
# endpoints (a sequencer copy through the commutator's buf_1 fanout buffers
# into an SRAM's write data, the readout, the MAC product and the FFT sum),
# and two flop outputs drove just over 300 fF. The top's repair stage,
# buffering every net within 20% of a limit, changed 1,496 routed nets of
# the slice and its router did not converge (trial 13e). This stage repairs
# on the extracted parasitics as sign-off reads them, with sizing only for
# setup, on the cells of nets shorter than 500 um, then on
# the drivers of longer nets where a path still misses. Every
# cell that the repair did not resize stays locked where it is, and only
# the nets whose pins changed are routed again.
#
# The stage runs in rounds, each on the database and extraction that the one
# before left (ECO_ROUND_INPUT, a stem in the results folder): the first on
# the router's, the next on the first's.
set ::eco_input 5_2_route_fix
if {[info exists ::env(ECO_ROUND_INPUT)] && $::env(ECO_ROUND_INPUT) ne ""} {
  set ::eco_input $::env(ECO_ROUND_INPUT)
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb 5_1_grt.sdc
source $::env(PFB_SETUP)
source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common congestion_policy.tcl]
pfb::allow_congestion_after_repair

read_sdc $::env(PFB_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed database as sign-off reads them, extracted in a
# session of their own (eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/$eco_input.spef

proc eco_report {when} {
  utl::info FLW 120 "$when: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns,\
 [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance pins over"
}
eco_report "before"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
set signatures [pfb::net_signatures $block]
set masters [pfb::instance_masters $block]

# Long nets keep their wires
# A net whose pins change loses its wires and is routed again. In the first
# trials the voter fabric's nets across the columns, routed again, came back
# up to 1.15 mm longer (state_c[883]: 998 -> 2,145 um), since the horizontal
# tracks they had taken were gone, and a MAC operand flop rerouted that way
# drove 427 fF. Every net that came back over 50 um longer had been routed
# over 670 um or more. Every cell on a net whose pins span more than 500 um
# (half perimeter) is therefore kept as it is in the first round, so that no
# such net is routed again. At 250 um the repair held 17,592 cells and gave
# a worst slack 17 ps better but twice the TNS (slice-final-14c). A buffer
# on a long net also reroutes it (trial 14b), so the second round below
# only sizes a few of their drivers.
set long_limit 500
set dbu [$block getDbUnitsPerMicron]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {$span <= $long_limit} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
set held [lsort -unique $held]
utl::info FLW 124 "[llength $held] cells on nets over $long_limit um held as they are"

# Repair passes
# The resizer times a net that it changed on its own estimate, which read
# well under the extraction on the slice's short nets: after a repair with
# pin swaps, the FFT sum read -0.006 ns in the session and -0.224 ns with
# the extraction read again (slice run 15, second round), since each
# swapped net had lost its extracted load (15 fF read as 10). So the repair
# only sizes, which keeps every net's pins, and each pass ends by reading
# the extraction again, so that the next pass and the report see the
# extracted loads; a resized cell's nets keep theirs. Passes stop once the
# worst slack reaches the margin or gains under 5 ps.
proc eco_repair_passes {label} {
  set previous [sta::worst_slack_cmd max]
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup -verbose
    read_spef $::env(RESULTS_DIR)/$::eco_input.spef
    eco_report "$label, pass $pass, extraction read again"
    set slack [sta::worst_slack_cmd max]
    if {$slack >= [sta::time_ui_sta 0.05] || $slack - $previous < [sta::time_ui_sta 0.005]} {
      break
    }
    set previous $slack
  }
}

global_route -start_incremental
eco_repair_passes "held repair"

# Weak drivers of long nets
# With every cell of the long nets held, the repair could not reach the
# delay that sits in a weak driver of one: the FFT butterfly sum's last
# xnor2_1 drives 107 fF of wire to its flop (1.11 ns, then 0.62 ns of setup
# at its 1.39 ns slew), and the input buffer of coef_c_start, a buf_1, the
# voters of all three columns (257 fF, 1.28 ns), while the flops over their
# capacitance limit are all held (slice-final-14). The driver of a long
# net on a path still short of the margin, and a held flop over its
# capacitance limit, are therefore released for a second round, which
# sizes them. Only such a driver's own nets are routed again.
proc eco_released_drivers {held} {
  set released {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max 0.05] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [$inst isDoNotTouch] && [lsearch -exact $held $inst] >= 0} {
        lappend released $inst
      }
    }
  }
  return [lsort -unique $released]
}
set released [eco_released_drivers $held]
set upsized 0
foreach name [pfb::violator_pins capacitance] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {![regsub {_1$} $master _2 stronger] || [get_lib_cells -quiet $stronger] eq ""} {
    utl::warn FLW 126 "$name is over its capacitance limit and $master has no stronger twin"
    continue
  }
  $inst setDoNotTouch 0
  replace_cell [$pin instance] $stronger
  lappend released $inst
  incr upsized
}
set released [lsort -unique $released]
foreach inst $released {
  $inst setDoNotTouch 0
}
utl::info FLW 125 "[llength $released] drivers of long nets released, $upsized of them\
 upsized for their capacitance limit"
if {[llength $released] > 0} {
  eco_repair_passes "repair with the drivers released"
}

# Weak drivers at their largest size
# Sizing cannot help a driver that has no larger twin: the FFT sum's last
# gate, an xnor2_1 (the kit's only xnor2), drives its flop 230 um away over
# 107 fF (1.10 ns, then 0.62 ns of setup at the flop's 1.39 ns slew), the
# one endpoint left after the first round (-0.238 ns, slice run 16). On a
# path still short of the margin, such a driver with over 0.5 ns of output
# slew and a single load gets a buf_4 beside it, which takes the wire; only
# its two nets are routed again.
if {[pfb::buffer_weak_drivers 0.05 1] > 0} {
  eco_report "weak drivers buffered (their nets on estimates)"
}

foreach inst $held {
  $inst setDoNotTouch 0
}
# The channels between the domains' columns stay empty: the fences are gone
# by now, and in the trial with the 500 um limit the legaliser put one
# upsized nor3_2 of domain b into the channel beside it. Blockages over the
# channels, from the floorplan's record of the fences, hold them for this
# legalisation only.
proc eco_channel_blockages {} {
  set block [ord::get_db_block]
  set columns {}
  foreach domain $pfb_slice::domains {
    set xs {}
    set ys {}
    foreach box [pfb::fence_boxes domain_$domain] {
      lassign $box x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    lappend columns [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set columns [lsort -integer -index 0 $columns]
  set blockages {}
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set blockage [odb::dbBlockage_create $block [lindex $west 2] \
                    [expr {min([lindex $west 1], [lindex $east 1])}] [lindex $east 0] \
                    [expr {max([lindex $west 3], [lindex $east 3])}]]
    lappend blockages $blockage
  }
  return $blockages
}
set blockages [eco_channel_blockages]
utl::info FLW 121 "[pfb::legalise_changed $block $masters] cells added or resized and legalised,\
 [llength $blockages] channels blocked"
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

set changed [pfb::clear_changed_nets $block $signatures]
utl::info FLW 122 "$changed routed nets changed by the repair"
global_route -end_incremental

# Timing before routing, on the parasitics left after the repair: the
# extracted ones on unchanged nets, estimates on the changed ones
eco_report "repaired, before routing"
report_worst_slack -min -digits 3

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed 1 -drc_report_iter_step 5]
# A round that changed no net leaves the routes alone: the router, run on
# the second round's unchanged database of slice run 17, took the clk net
# off its pin (found by the open-net check and routed again).
if {$changed > 0} {
  detailed_route {*}$route_args
  # The diodes' incremental route runs on the repair's routes, which carry
  # the congestion that the global route allowed; without the flag the
  # router refuses the new guides (DRT-0352)
  if {[check_antennas] && [repair_antennas -allow_congestion]} {
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
utl::info FLW 123 "repaired slice written to 5_2_route.odb"
