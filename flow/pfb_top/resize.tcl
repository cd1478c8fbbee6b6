# pfb_top placement: setup repair on placement parasitics

source [file join [file dirname [info script]] .. common util.tcl]

# Placed timing is judged after this repair, as in the slice, so that the
# figure includes the sizing and buffering that the later stages would add
# anyway.
# Slice output buffers
# A slice drives each output port with a buf_1, sized for the slice's own
# port load of 20 fF, and its timing view gives 2.85 ns from clk at 1 fF and
# 4.17 ns at 300 fF. The repair left the first stretch of each long output
# net on that buf_1: on top-final-19 u_slice_nw/chan_b_data[16] drove
# 305 fF to the first repeater (4.44 ns) and set the worst setup path
# (-0.790 ns, 89 endpoints on slice outputs). Each output net longer than
# 100 um gets a buf_8 at its pin, 5 um into the spine, that takes the net's
# loads; the slice's buf_1 then drives a few microns and the buf_8's input.
proc pfb_top_sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 137 "no timing pin for $name"
  }
  return $pin
}

proc pfb_top_buffer_slice_outputs {} {
  set block [pfb::block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pfb_slice"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set low_x $x
      set high_x $x
      set low_y $y
      set high_y $y
      foreach other [$net getITerms] {
        set obox [$other getBBox]
        set low_x [expr {min($low_x, [$obox xMin])}]
        set high_x [expr {max($high_x, [$obox xMax])}]
        set low_y [expr {min($low_y, [$obox yMin])}]
        set high_y [expr {max($high_y, [$obox yMax])}]
      }
      foreach bterm [$net getBTerms] {
        set obox [$bterm getBBox]
        set low_x [expr {min($low_x, [$obox xMin])}]
        set high_x [expr {max($high_x, [$obox xMax])}]
        set low_y [expr {min($low_y, [$obox yMin])}]
        set high_y [expr {max($high_y, [$obox yMax])}]
      }
      if {[pfb::microns [expr {$high_x - $low_x + $high_y - $low_y}]] <= 100.0} continue
      # 5 um off the slice edge that holds the pin
      set step [pfb::dbu 5.0]
      set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                   [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      set nearest [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]
      switch $nearest {
        0 { set y [expr {[$box yMin] - $step}] }
        1 { set y [expr {[$box yMax] + $step}] }
        2 { set x [expr {[$box xMin] - $step}] }
        3 { set x [expr {[$box xMax] + $step}] }
      }
      incr count
      insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name slice_output_buffer_$count \
        -net_name slice_output_net_$count -net [[pfb_top_sta_pin $iterm] net] \
        -location [list [pfb::microns $x] [pfb::microns $y]]
    }
  }
  global_connect
  utl::info FLW 132 "$count slice output nets buffered at their pins"
  return $count
}
pfb_top_buffer_slice_outputs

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
