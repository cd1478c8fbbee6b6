# Slice abstract and timing views for the top, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set out $::env(VIEW_DIR)
set stage [lindex [split [file rootname [file tail $source]] _] 0]

# The first session writes the abstract and, for a placed slice without a
# tree, the database that the other corners then read.
set first [info exists ::env(VIEW_LEF)]
set tree_db $out/pfb_slice_views.odb

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db [expr {$stage == 3 && !$first ? $tree_db : $source}]

# The SDC comes without the clock's driving cell, made by make
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_clock_latency -source 0 [all_clocks]

# Clock transition at the clk pin
# The view's arcs are tables over the output load only, so the transition
# that the top's clock branch brings to the pin is fixed here, one figure a
# corner (VIEW_CLOCK_SLEW, from the top's sign-off extraction). Without it
# the arcs assume an ideal edge: the slice's clock roots then switch up to
# 0.2 ns sooner at slow than on the top's 0.53 to 0.56 ns edge (top-final-23).
if {![info exists ::env(VIEW_CLOCK_SLEW)] || ![string is double -strict $::env(VIEW_CLOCK_SLEW)]} {
  utl::error FLW 49 "no clock transition at the clk pin for $corner (VIEW_CLOCK_SLEW)"
}
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]

# Clock tree
# A placed slice without its own tree would show the top several picofarads
# on its clock pin and no insertion delay. The first session therefore builds
# a stand-in tree with the slice flow's settings and keeps it in a database of
# its own, so that every corner is written from the same tree. Nothing is
# written back to the slice.
set tree "own tree"
if {$stage == 3} {
  set tree "stand-in tree built for these views"
  if {$first} {
    set_dont_use $::env(DONT_USE_CELLS)
    clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
      -distance_between_buffers 100
    write_db $tree_db
  }
} elseif {$stage == 2} {
  set tree "ideal clock"
}

# Parasitics
# A routed slice's view at each corner reads the slice's sign-off extraction
# of that corner (maximum RC at slow, minimum at fast). The flow's own SPEF
# is one nominal extraction: slow views written from it read a slice output
# 0.2 to 0.4 ns earlier than the flat netlist on sign-off's extraction did
# (u_slice_se chan_a_valid, top-final-23 with slice-final-17).
if {$stage >= 6} {
  if {![info exists ::env(VIEW_SPEF)] || ![file readable $::env(VIEW_SPEF)]} {
    utl::error FLW 48 "no sign-off extraction of the slice for $corner (VIEW_SPEF)"
  }
  read_spef $::env(VIEW_SPEF)
  set parasitics "sign-off extraction [file tail $::env(VIEW_SPEF)]"
} elseif {$stage >= 3} {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
} else {
  set parasitics "unplaced, no parasitics"
}
if {$stage >= 3} {
  set_propagated_clock [all_clocks]
}

# Every view short of the routed, extracted slice is an estimate.
set status [expr {$stage >= 6 ? "final" : "ESTIMATE"}]
set label "$status from [file tail $source] ($parasitics, $tree, clk transition $::env(VIEW_CLOCK_SLEW) ns)"

set lib_file $out/pfb_slice_$corner.lib
write_timing_model -library_name pfb_slice_$corner $lib_file
set file [open $lib_file r]
set text [read $file]
close $file
set text [regsub {comment\s*: "";} $text "comment : \"$label\";"]
set file [open $lib_file w]
puts -nonewline $file $text
close $file

# Driver diffusion of the slice's outputs
# write_abstract_lef gives the pins no antenna values. Without the diffusion
# of the slice's output drivers, the top's router took every net driven by
# a slice for an undriven net under the no-diffusion ratio of 200 and put up
# to 48 diodes on one (928 diodes after the first detailed route of top run
# 18, most on slice outputs); their load then slowed the slice's output
# buffers (u_slice_nw chan_c_data[26]: 380 fF, 4.38 ns, top run 18). Each
# output pin gets the ANTENNADIFFAREA of the cell output that drives it in
# the slice, as the standard cell LEF gives it.
proc slice_view_diff_areas {lef_file} {
  set areas {}
  set file [open $lef_file r]
  set master ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line - master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
    } elseif {$pin ne "" && [regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line - area]} {
      dict set areas $master/$pin $area
    }
  }
  close $file
  return $areas
}
proc slice_view_output_areas {block areas} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $areas $key]} {
        utl::error FLW 45 "no ANTENNADIFFAREA for $key, the driver of [$bterm getName]"
      }
      dict set pins [$bterm getName] [dict get $areas $key]
    }
  }
  return $pins
}

# The clk pin's opening
# The abstract obstructs the whole of each routing layer but the pins, and
# the clk pin is 0.28 um of Metal4 at the slice edge, while the top's clock
# trunk rule is 0.40 um wide at 0.42 um spacing. On top-final-15 the trunk
# wire into the pin overlapped the obstruction beside it (6 shorts), and the
# top then routed its slice branches on the default rule. Inside the slice
# the clk net runs on the same rule from the pin. The view therefore adds to
# the pin the first 0.5 um of that wire beyond the pin, and opens the
# obstruction around pin and wire by the rule's spacing. It fails if any
# other net's metal on that layer, wire or via, lies in the opening, so the
# opening only shows free space and the clk net's own metal.
proc slice_view_rect_hits {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# Shapes on the layer, each {net x0 y0 x1 y1}; a via counts by its bounding
# box where one of its layers is the layer
proc slice_view_layer_shapes {block layer_name} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getTopLayer] getName] ne $layer_name && [[$via getBottomLayer] getName] ne $layer_name} continue
        } elseif {[[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}
# {layer pin_rect added_rect opening} in microns for the pin, or an error
proc slice_view_pin_opening {block pin_name spacing reach} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 150 "no pin $pin_name"
  }
  set bpins [$bterm getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $bpins] != 1 || [llength $boxes] != 1} {
    utl::error FLW 151 "$pin_name has [llength $bpins] pins and [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set layer_name [[$box getTechLayer] getName]
  set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set shapes [slice_view_layer_shapes $block $layer_name]
  # The net's own wire that meets the pin, cut to reach beyond it
  set added {}
  lassign $pin px0 py0 px1 py1
  set r [expr {round($reach * $dbu)}]
  set window [list [expr {$px0 - $r}] [expr {$py0 - $r}] [expr {$px1 + $r}] [expr {$py1 + $r}]]
  foreach shape $shapes {
    set net [lindex $shape 0]
    set rect [lrange $shape 1 4]
    if {$net ne [[$bterm getNet] getName]} continue
    lassign $rect x0 y0 x1 y1
    if {$x0 > $px1 || $x1 < $px0 || $y0 > $py1 || $y1 < $py0} continue
    lassign $window wx0 wy0 wx1 wy1
    set cut [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
    if {$added eq "" || ([lindex $cut 2] - [lindex $cut 0]) > ([lindex $added 2] - [lindex $added 0])} {
      set added $cut
    }
  }
  if {$added eq ""} {
    utl::error FLW 152 "no wire of [[$bterm getNet] getName] on $layer_name meets pin $pin_name"
  }
  # The opening: pin and wire, grown by the spacing, inside the die
  set die [$block getDieArea]
  set s [expr {round($spacing * $dbu)}]
  set opening [list [expr {max(min($px0, [lindex $added 0]) - $s, [$die xMin])}] \
                    [expr {max(min($py0, [lindex $added 1]) - $s, [$die yMin])}] \
                    [expr {min(max($px1, [lindex $added 2]) + $s, [$die xMax])}] \
                    [expr {min(max($py1, [lindex $added 3]) + $s, [$die yMax])}]]
  foreach shape $shapes {
    if {[lindex $shape 0] eq [[$bterm getNet] getName]} continue
    if {[slice_view_rect_hits [lrange $shape 1 4] $opening]} {
      utl::error FLW 156 "[lindex $shape 0] has $layer_name metal in the opening of pin $pin_name:\
        [lmap v [lrange $shape 1 4] {expr {$v / double($dbu)}}]"
    }
  }
  set um {}
  foreach rect [list $pin $added $opening] {
    lappend um [lmap v $rect {format %.3f [expr {$v / double($dbu)}]}]
  }
  return [list $layer_name {*}$um]
}
# The LEF text with the pin's added shape and its layer's obstruction opened
proc slice_view_open_pin {text pin_name layer_name added opening} {
  lassign $opening ox0 oy0 ox1 oy1
  set lines {}
  set section ""
  set pin ""
  set layer ""
  set pin_done 0
  set cuts 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      set pin ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line - layer]} {
    }
    if {$section eq "pin" && $pin eq $pin_name && $layer eq $layer_name && [regexp {^\s*RECT\s} $line] && !$pin_done} {
      lappend lines $line
      lappend lines "        RECT  [join $added { }] ;"
      set pin_done 1
      continue
    }
    if {$section eq "obs" && $layer eq $layer_name
        && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line - indent x0 y0 x1 y1]
        && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      # The rectangle less the opening: up to four pieces
      set pieces {}
      if {$x0 < $ox0} { lappend pieces [list $x0 $y0 $ox0 $y1] }
      if {$ox1 < $x1} { lappend pieces [list $ox1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $ox0)}]
      set mx1 [expr {min($x1, $ox1)}]
      if {$y0 < $oy0} { lappend pieces [list $mx0 $y0 $mx1 $oy0] }
      if {$oy1 < $y1} { lappend pieces [list $mx0 $oy1 $mx1 $y1] }
      foreach piece $pieces {
        lappend lines "${indent}RECT  [join $piece { }] ;"
      }
      incr cuts
      continue
    }
    lappend lines $line
  }
  if {!$pin_done || !$cuts} {
    utl::error FLW 157 "pin $pin_name: shape added $pin_done, obstructions opened $cuts"
  }
  return [join $lines "\n"]
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $out/pfb_slice.lef.body
  set file [open $out/pfb_slice.lef.body r]
  set text [read $file]
  close $file
  set diff_areas [slice_view_output_areas [ord::get_db_block] \
                    [slice_view_diff_areas $platform/lef/sg13g2_stdcell.lef]]
  set lines {}
  set pin ""
  set added 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
    } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $diff_areas $pin]} {
      lappend lines "    ANTENNADIFFAREA [dict get $diff_areas $pin] LAYER Metal1 ;"
      incr added
    }
  }
  if {$added != [dict size $diff_areas]} {
    utl::error FLW 46 "ANTENNADIFFAREA went to $added of [dict size $diff_areas] output pins"
  }
  utl::info FLW 47 "ANTENNADIFFAREA on $added output pins"
  set text [join $lines "\n"]
  if {$stage >= 6} {
    # The trunk rule's spacing on Metal4; VIEW_PIN_SPACING only for the self-test
    set spacing [expr {[info exists ::env(VIEW_PIN_SPACING)] ? $::env(VIEW_PIN_SPACING) : 0.42}]
    lassign [slice_view_pin_opening [ord::get_db_block] clk $spacing 0.5] layer_name pin_rect added opening
    set text [slice_view_open_pin $text clk $layer_name $added $opening]
    utl::info FLW 158 "clk pin $pin_rect on $layer_name: own wire $added added, obstruction opened at $opening"
  }
  set file [open $out/pfb_slice.lef w]
  puts $file "# pfb_slice abstract, $label"
  puts -nonewline $file $text
  close $file
  file delete $out/pfb_slice.lef.body
}

utl::info FLW 41 "pfb_slice_$corner.lib $label"
