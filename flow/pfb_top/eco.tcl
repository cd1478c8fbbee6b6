# pfb_top repair on the routed database, slow corner alone

# The router detours nets around crowded spots, so some nets come out far
# longer than their global routes. On the routed top of run 9 a register-map
# flop drove 486 fF at a 3.06 ns slew and set the worst setup path. This
# stage repairs slew, capacitance and setup on the extracted parasitics of the
# routed database and routes again only the nets that it changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed database as sign-off reads them, extracted in a
# session of their own (eco_extract.tcl)
read_spef $::env(RESULTS_DIR)/6_eco_before.spef

report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common util.tcl]
set block [ord::get_db_block]
set before [pfb::net_signatures $block]

# Repair
remove_fillers
global_route -start_incremental

# Clock leaves far from their sinks
# The tree builder moves a buffer that falls on a macro to the macro's
# nearest edge. On top run 20 the buffer of clknet_4_8__leaf_u_domain_a/axi_clk
# stood at store SRAM a's south-west corner, 338 um from the middle of its
# six flops on the SRAM's east side, and the router took the net round the
# SRAM's pin strip: 463 fF and 781 ps of clock slew at typ at sign-off. A
# leaf buffer more than 200 um from the middle of its flops moves there,
# unless that lies on a macro, and both of its nets are routed again.
proc pfb_top_move_far_leaves {block limit} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set registers 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {![[[$iterm getInst] getMaster] isSequential]} {
        set registers 0
      }
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    if {$count == 0 || !$registers} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] old_x old_y
    if {[pfb::microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] <= $limit} continue
    set free 1
    foreach box $macros {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set free 0
      }
    }
    if {!$free} continue
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    incr moved
    utl::info FLW 138 "[$buffer getName] moved from ([pfb::microns $old_x], [pfb::microns $old_y])\
 to the middle of its $count flops ([pfb::microns $x], [pfb::microns $y])"
  }
  return $moved
}
utl::info FLW 139 "[pfb_top_move_far_leaves $block 200.0] clock leaf buffers moved to their flops"
# The functional constraints hold scan_en and test_mode at 0, so the scan
# enable trees carry no transition there and repair_design passed them by;
# sign-off checks their slew all the same (top-final-15: 6.8 ns at
# u_domain_a/scan_enable_tree_2_1/A, 135 antenna diodes on those trees over
# the limit). Design repair runs with both free, timing repair without.
# With the diodes back, the drivers of nets over a limit are upsized
# (pfb::upsize_overloaded_drivers), since the design repair did not see the
# diodes' load.
#
# The repeaters that this repair adds are buf_4 or larger: on top-final-19
# it put five buf_1 repeaters (wire5439 to wire5443) on slice input nets,
# the upsizing below found none of them over its limit in this session, and
# with their routes and diodes sign-off read 403 to 483 fF against 300 fF.
set diodes [pfb::detach_diodes $block]
unset_case_analysis [get_ports {scan_en test_mode}]
# Without buf_1 and buf_2 the repair took sg13g2_dlygate4sd3_1 as its
# smallest buffer on top run 20, and four such delay cells on the test_mode
# net read 3.55 ns of slew at sign-off, so the delay cells are kept out too.
set small_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
set_dont_use $small_buffers
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_use $small_buffers
utl::info FLW 98 "[pfb::attach_diodes $block $diodes] antenna diode pins off their nets during repair_design"
utl::info FLW 99 "[pfb::upsize_overloaded_drivers] drivers upsized or buffered for a net over its limit with its diodes"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Weak drivers at their largest size
# The last endpoints of top-final-21 and 22 (-0.094 and -0.072 ns) ran
# through u_domain_c/u_registers/_4180_, an o21ai_1 (the kit's only o21ai)
# that drove 112 fF to three loads at 1.69 ns of slew, and the resizer could
# not buffer its net (RSZ-0075). The step runs ahead of the sizing, on the
# extraction. After the sizing the session read that path above the margin
# on run 22 where sign-off read -0.072 ns (the session warns that nets
# without parasitics are timed on wire load models, EST-0027).
utl::info FLW 140 "[pfb::buffer_weak_drivers 0.1 0] weak drivers buffered"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Old wires of changed nets go, so that the router connects them again
utl::info FLW 90 "[pfb::clear_changed_nets $block $before] routed nets changed by the repair"

# Nets that the router left in violation are routed again too
source [file join [file dirname [info script]] .. common router_report.tcl]
lassign [pfb::router_report_nets $::env(REPORTS_DIR)/5_route_drc.rpt] violations names
utl::info FLW 92 "$violations router violations on [llength $names] nets,\
 [pfb::clear_wires $names] of them routed again"

# Clock branches into the slices
# The trunk rule doubles the width, to 0.40 um on Metal4, and the slice's
# clk pin is 0.28 um wide. On top-final-15 sign-off's routing check found
# the wire of clock_branch_east_out overlapping the slice's obstruction
# beside the pin of u_slice_ne and u_slice_se (6 shorts), and top runs 15d
# to 24 routed the nets that end on a slice's clk pin on the default rule.
# The slice view now gives the pin the first 0.5 um of the slice's own
# trunk wire and opens its obstruction by the rule's spacing (slice views,
# clk pin opening), so the branches keep the trunk rule. A branch found
# without it, as in a database of those runs, gets it and is routed again.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  utl::error FLW 141 "no clock_trunk rule in the database"
}
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfb_slice"} continue
  set net [[$inst findITerm clk] getNet]
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $trunk_rule
    lappend branches [$net getName]
  }
}
set branches [lsort -unique $branches]
utl::info FLW 93 "trunk rule given to [llength $branches] slice clock branch nets,\
 [pfb::clear_wires $branches] of them routed again"
global_route -end_incremental

# Route the changed and new nets
# and the nets over the antenna ratio after it: on top-final-15 the new
# repeaters' inputs on 8 long nets broke the rule at sign-off
pfb::route_and_fill 1 $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/drt_antennas_eco.log

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
utl::info FLW 91 "repaired top written to 6_eco.odb"
