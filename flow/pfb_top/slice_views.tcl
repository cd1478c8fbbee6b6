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
if {$stage >= 6 && [file exists [file rootname $source].spef]} {
  read_spef [file rootname $source].spef
  set parasitics "extracted parasitics"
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
set label "$status from [file tail $source] ($parasitics, $tree)"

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
  set file [open $out/pfb_slice.lef w]
  puts $file "# pfb_slice abstract, $label"
  puts -nonewline $file $text
  close $file
  file delete $out/pfb_slice.lef.body
}

utl::info FLW 41 "pfb_slice_$corner.lib $label"
