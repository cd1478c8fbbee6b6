# Loads on setup paths at slow, which the top's hold repair must not delay

# The hold stages load the fast corner alone (hold.tcl), so repair_timing
# weighs each delay cell against the fast corner's setup slack. On the
# release run's first repair round the hold stage put a dlygate4sd3_1
# (hold6006, 0.717 ns at slow) between u_domain_c/u_registers/address_q[1]
# and the repeater that feeds the register map, on a path with no setup
# slack at slow, and the setup repair of the next round had to win it back.
# This session times the functional mode at slow and lists, net by net,
# every load pin with less setup slack than such a delay cell takes, plus
# the setup repair's 0.1 ns margin.
#
# The list is per load, because repair_timing moves only the loads that miss
# hold behind its delay cell. Judged by its driver, the reset voter net into
# u_domain_a/u_reset/core_delay_q[0] was kept whole for another load on a
# register map path, and that flop kept a hold miss of -0.048 ns at fast
# with 5.9 ns of setup slack at slow (top TMR trial 13).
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

# Input ports count through their loads. A port's own slack is not used:
# ports with no timed load read -10.856 ns (unused AXI bits such as
# s_axi_awaddr[1:0]) and ports under case analysis 0.
set limit 0.85
set loads [dict create]
foreach net [get_nets *] {
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slack [get_property $load slack_max]
    if {[string is double -strict $slack] && $slack < $limit} {
      dict lappend loads [[sta::sta_to_db_net $net] getName] [get_full_name $load]
    }
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && $slack < $limit} {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    dict lappend loads [$net getName] [get_full_name $port]
  }
}
set stream [open $::env(HOLD_KEEP) w]
set pins 0
foreach name [lsort [dict keys $loads]] {
  puts $stream [list $name {*}[lsort -unique [dict get $loads $name]]]
  incr pins [llength [dict get $loads $name]]
}
close $stream
utl::info FLW 160 "[dict size $loads] nets with $pins loads under $limit ns of setup slack at slow listed in [file tail $::env(HOLD_KEEP)]"
