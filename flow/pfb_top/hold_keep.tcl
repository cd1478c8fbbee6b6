# Nets that the top's hold repair leaves alone, from the slow corner

# The hold stages load the fast corner alone (hold.tcl), so repair_timing
# weighs each delay cell against the fast corner's setup slack. On the
# release run's first repair round the hold stage put a dlygate4sd3_1
# (hold6006, 0.717 ns at slow) between u_domain_c/u_registers/address_q[1]
# and the repeater that feeds the register map, on a path with no setup
# slack at slow, and the setup repair of the next round had to win it back.
# This session times the functional mode at slow and lists every net whose
# driver has less setup slack than such a delay cell takes, plus the setup
# repair's 0.1 ns margin. The hold stages mark those nets dont_touch for
# their repair, so a delay cell goes on a branch nearer the hold endpoint
# or not at all.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB) $::env(HOLD_DB_SDC)
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(PFB_TOP_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3

set limit 0.85
set kept {}
foreach net [get_nets *] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set slack [get_property $driver slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend kept [[sta::sta_to_db_net $net] getName]
      break
    }
  }
}
foreach port [all_inputs] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && $slack < $limit} {
    lappend kept [[[[ord::get_db_block] findBTerm [get_name $port]] getNet] getName]
  }
}
set stream [open $::env(HOLD_KEEP) w]
puts $stream [join [lsort -unique $kept] "\n"]
close $stream
utl::info FLW 160 "[llength [lsort -unique $kept]] nets with less than $limit ns of setup slack at slow listed in [file tail $::env(HOLD_KEEP)]"
