# Clock trunk rule of pfb_top: double width and spacing from clk to the slice clock pins

# Trunk nets
# We walk back from each slice clock pin through the trunk's buffers and the
# clock mux's functional input to the clk port, so that balance buffers or a
# changed trunk need no list of names here.
proc pfb_top_trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pfb_slice"} {
      continue
    }
    incr slices
    set net [[$inst findITerm clk] getNet]
    while {1} {
      if {$net eq "NULL"} {
        utl::error FLW 50 "the clock path of [$inst getName] is broken"
      }
      if {$net ni $nets} {
        lappend nets $net
      }
      if {[$net getBTerms] ne ""} {
        if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
          utl::error FLW 51 "the clock path of [$inst getName] starts at port\
 [[lindex [$net getBTerms] 0] getName], not clk"
        }
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        utl::error FLW 52 "net [$net getName] on the clock path of [$inst getName] has no driver"
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
        set net [[$driver findITerm A0] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        utl::error FLW 53 "clock path of [$inst getName] passes $master [$driver getName]"
      }
    }
  }
  if {$slices != 4} {
    utl::error FLW 54 "found $slices slice instances, not 4"
  }
  return $nets
}

# Rule
# Double width and double spacing on every routing layer the clock may use
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {Metal2:TopMetal1 *2} -spacing {Metal2:TopMetal1 *2}
}
set trunk_names {}
foreach net [pfb_top_trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk_names [$net getName]
}
utl::info FLW 55 "clock_trunk rule on [llength $trunk_names] nets: [join $trunk_names {, }]"
