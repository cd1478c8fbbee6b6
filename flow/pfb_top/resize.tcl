# pfb_top placement: setup repair on placement parasitics

source [file join [file dirname [info script]] .. common util.tcl]

# Placed timing is judged after this repair, as in the slice, so that the
# figure includes the sizing and buffering that the later stages would add
# anyway.
estimate_parasitics -placement
repair_timing_helper -setup

# Stacked buffers
# Repair also stacks single-load rebuffer cells in series at one spot (33
# buf_1 in a row, 3.6 ns, on one slice output voter). Each stack is cut to its
# last buffer, and the last repair only sizes, swaps and clones, so that it
# cannot stack new ones.
proc pfb_top_remove_stacks {} {
  set stacked [pfb::stacked_rebuffers]
  utl::info FLW 34 "removing [llength $stacked] stacked rebuffer cells"
  if {[llength $stacked] > 0} {
    remove_buffers {*}$stacked
  }
  estimate_parasitics -placement
}

pfb_top_remove_stacks
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone
report_worst_slack -max -digits 3
report_tns -digits 3
