# Flat timing of pfb_top with its slices, one mode and one corner a session
#
#   PFB_MODE=func PFB_CORNER=slow PFB_SDC=constraints/pfb_top_func.sdc PFB_LIBS="..." \
#     PFB_TOP_NETLIST=... PFB_SLICE_NETLIST=... PFB_TOP_SPEF=... PFB_SLICE_SPEF=... \
#     PFB_LIMITS="signoff/pfb_top.limits.toml signoff/pfb_slice.limits.toml" PFB_OUT=build/flat/func_slow \
#     sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
#   PFB_DB=.../6_final.odb PFB_NETLIST=build/flat/inputs/pfb_slice.v openroad -no_init -exit scripts/flat_timing.tcl
#
# tests/flat.mk sets these for every session. With several corners loaded, a
# generated clock's latency mixes them, so each session loads one.

set failures {}
set rows {}
set inputs_text ""

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

proc note {message} {
  puts "note: $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Writes the session's rows and stops, failed on a miss or on anything that
# kept the session from judging
proc finish {} {
  global failures rows mode corner out inputs_text
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set text [expr {[llength $failures] ? [lindex $failures 0] : $inputs_text}]
  set rows [linsert $rows 0 [list $mode $corner inputs $verdict - - - $text]]
  set file [open $out/summary.txt w]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
  set misses [llength [lsearch -all -index 3 $rows FAIL]]
  if {$misses} {
    puts "flat_timing: $mode $corner failed ($misses of [llength $rows] rows)"
    exit 1
  }
  puts "flat_timing: $mode $corner passed"
  exit 0
}

# The tool's messages during one command, so that warnings can be counted
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    error $result
  }
  return $text
}

# Netlist of one level
# With PFB_DB this script runs in openroad and only writes the netlist of one
# database for the sessions. The flow's 6_final.v leaves out the antenna
# diodes, which its SPEF names, so only cells without signal pins are left out
# here. With PFB_SPEF it also writes the parasitics that the global routes
# give, for an estimate ahead of the final extraction.
if {[setting PFB_DB] ne ""} {
  foreach library [setting PFB_LIBS] {
    read_liberty $library
  }
  read_db $::env(PFB_DB)
  set pinless {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend pinless [$master getName]
      }
    }
  }
  write_verilog -remove_cells $pinless $::env(PFB_NETLIST)
  if {[setting PFB_SPEF] ne ""} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -global_routing -spef_file $::env(PFB_SPEF)
  }
  puts "flat_timing: wrote [setting PFB_NETLIST] [setting PFB_SPEF] from $::env(PFB_DB)"
  exit 0
}

# Inputs
set mode [setting PFB_MODE]
set corner [setting PFB_CORNER]
set out [setting PFB_OUT]
if {$mode eq "" || $corner eq "" || $out eq ""} {
  puts "FAIL: PFB_MODE, PFB_CORNER and PFB_OUT must be set"
  exit 1
}
file mkdir $out
set estimate [expr {[setting PFB_ESTIMATE 0] eq "1"}]
set top_module [setting PFB_TOP_MODULE pfb_top]
set slice_module [setting PFB_SLICE_MODULE pfb_slice]
set unannotated_limit [setting PFB_UNANNOTATED_LIMIT 10]
set path_count [setting PFB_PATHS 20]

set inputs [dict create PFB_SDC [setting PFB_SDC] PFB_TOP_NETLIST [setting PFB_TOP_NETLIST] \
  PFB_SLICE_NETLIST [setting PFB_SLICE_NETLIST]]
foreach name {PFB_TOP_SPEF PFB_SLICE_SPEF} {
  if {[setting $name] ne "" || !$estimate} {
    dict set inputs $name [setting $name]
  }
}
set libraries [setting PFB_LIBS]
set limits_files [setting PFB_LIMITS]
if {![llength $libraries]} {
  fail "PFB_LIBS names no Liberty file"
}
if {![llength $limits_files]} {
  fail "PFB_LIMITS names no limits file"
}
dict for {name path} $inputs {
  if {$path eq ""} {
    fail "$name is not set"
  }
}
if {[dict exists $inputs PFB_TOP_SPEF] != [dict exists $inputs PFB_SLICE_SPEF]} {
  fail "an estimate reads the SPEF of both levels or of neither"
}
foreach path [concat [dict values $inputs] $libraries $limits_files] {
  if {$path ne "" && ![file readable $path]} {
    fail "missing file $path"
  }
}
# A sign-off extraction of another database than the netlist's, as the
# make rule that wrote the netlists found it
if {[setting PFB_MISMATCH_DIR] ne ""} {
  foreach path [lsort [glob -nocomplain -directory [setting PFB_MISMATCH_DIR] mismatch_*]] {
    set file [open $path]
    fail [string trim [read $file]]
    close $file
  }
}
if {[llength $failures]} {
  finish
}

if {$estimate} {
  if {[dict exists $inputs PFB_SLICE_SPEF]} {
    note "estimate: netlists from the globally routed databases, parasitics estimated from the global routes"
  } else {
    note "estimate: netlists from the globally routed databases and no parasitics"
  }
}
puts "flat_timing: $top_module, mode $mode, corner $corner"
dict for {name path} $inputs {
  puts "  $name $path"
}

# Limits
# Only [[goal]] and [[timing.clock]] tables are read: the slack margins and the
# longest periods. Any line there that is not a plain key and value fails.
proc read_limits {path} {
  set tables {}
  set table ""
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {\s+#.*$|^#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\[\[?\s*([A-Za-z0-9_.]+)\s*\]\]?$} $line -> name]} {
      if {$table ne ""} {
        lappend tables $table
      }
      set table [expr {$name in {goal timing.clock} ? [dict create kind $name] : ""}]
      continue
    }
    if {$table eq ""} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*"([^"]*)"$} $line -> key value]} {
      dict set table $key $value
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*\[(.*)\]$} $line -> key items]} {
      dict set table $key [lmap item [split $items ","] {string trim [string trim $item] {"}}]
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*([-+0-9.eE]+)$} $line -> key value]
              && [string is double -strict $value]} {
      dict set table $key $value
    } else {
      close $file
      error "$path:$number: line not read: $line"
    }
  }
  close $file
  if {$table ne ""} {
    lappend tables $table
  }
  return $tables
}

set limit_tables {}
foreach path $limits_files {
  if {[catch {read_limits $path} tables]} {
    fail $tables
    finish
  }
  set limit_tables [concat $limit_tables $tables]
}

# A check's limit is zero slack, or the least slack that a goal asks for
proc slack_limit {check} {
  global limit_tables mode corner
  set least 0.0
  foreach table $limit_tables {
    if {[dict get $table kind] ne "goal" || ![dict exists $table figure] || ![dict exists $table min]} {
      continue
    }
    if {[dict get $table figure] in [list ${check}_slack_ns ${check}_slack_${mode}_${corner}_ns]} {
      set least [expr {max($least, [dict get $table min])}]
    }
  }
  return $least
}

# Netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog [dict get $inputs PFB_TOP_NETLIST]
read_verilog [dict get $inputs PFB_SLICE_NETLIST]
set messages [captured {link_design $top_module}]
puts -nonewline $messages
if {![sta::network_is_linked]} {
  fail "$top_module did not link"
  finish
}

# An instance whose cell or module was not found is linked as a black box
set leaves 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances, such as [join [lrange $unlinked 0 4] {, }]"
}

set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == $slice_module" *] {get_full_name $cell}]]
if {![llength $slices]} {
  fail "$top_module holds no instance of $slice_module"
}
puts "flat_timing: $leaves leaf instances; $slice_module as [join $slices {, }]"
set inputs_text "[expr {$estimate ? "estimate, " : ""}][llength $slices] copies of $slice_module linked"
if {[llength $failures]} {
  finish
}

# Parasitics
# Each slice copy gets the one slice SPEF under its own path. The flow's SPEF
# is its own extraction at nominal RC; sign-off extracts at maximum RC for the
# slow corner and minimum RC for the fast one.
proc read_parasitics {path {instance ""}} {
  set command [list read_spef $path]
  if {$instance ne ""} {
    set command [list read_spef -path $instance $path]
  }
  set text [captured $command]
  set lines [split [string trim $text] "\n"]
  foreach line [lrange $lines 0 4] {
    puts $line
  }
  if {[llength $lines] > 5} {
    puts "... [expr {[llength $lines] - 5}] more lines"
  }
  set lost {}
  foreach {line name} [regexp -all -inline -line {^Warning.* (?:pin|net|instance) (\S+) not found\.$} $text] {
    dict set lost [regsub {:[^:/]*$} $name ""] 1
  }
  if {[dict size $lost]} {
    fail "[dict size $lost] nets of $path [expr {$instance eq "" ? "" : "(for $instance) "}]name pins or nodes\
      that the netlist does not have, such as [lindex [dict keys $lost] 0]"
  } elseif {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "reading $path: $line"
  }
}

if {[dict exists $inputs PFB_TOP_SPEF]} {
  set status [catch {
    read_parasitics [dict get $inputs PFB_TOP_SPEF]
    foreach slice $slices {
      read_parasitics [dict get $inputs PFB_SLICE_SPEF] $slice
    }
  } message]
  if {$status} {
    fail "the parasitics could not be read: $message"
    finish
  }

  # Drivers without parasitics
  # A driver that has no load (a spare output or an unused port) needs none.
  set report [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $report -> unannotated_count]
      || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $report -> partial_count]} {
    puts $report
    fail "report_parasitic_annotation gave no counts that could be read"
    finish
  }
  set section ""
  set missing {}
  set partial {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
    } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [$pin net]}]
      }
      if {$net eq "NULL"} {
        continue
      }
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend missing $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
      lappend partial $name
    } elseif {$section ne "" && ![regexp {^(  \S.*|\s*)$} $line]} {
      fail "line of report_parasitic_annotation not read: $line"
    }
  }
  if {[llength $partial] != $partial_count} {
    fail "report_parasitic_annotation lists [llength $partial] partly annotated drivers and counts $partial_count"
  }
  set loose [expr {[llength $missing] + $partial_count}]
  puts "flat_timing: $loose loaded drivers without full parasitics ([llength $missing] without any of\
    $unannotated_count unannotated, $partial_count partly annotated)"
  foreach name [lrange [concat $missing $partial] 0 9] {
    puts "  $name"
  }
  append inputs_text ", $loose loaded drivers without full parasitics"
  if {$loose > $unannotated_limit} {
    fail "$loose loaded drivers without full parasitics, more than $unannotated_limit"
  }
} else {
  note "no parasitics are read, so wires count as nothing"
  append inputs_text ", no parasitics"
}

# Constraints
# The SDC measures port budgets from the register clock pin nearest the mean
# clock arrival once the tree is built. Sign-off of the top, where the slices
# are macros, takes that mean and that pin over the top's own registers; in
# the flat netlist the same words would take in the slices' 11,000 registers
# as well and move the reference by about 0.4 ns at slow (top-final-23). The
# session therefore reads a copy of the SDC in which each call of
# at_mean_arrival and mean_clock_arrival is answered by the procedures below,
# over the registers outside the slices.

# {pin arrival} of each register clock pin of the clock outside the slices,
# at the rising edge, midway between early and late. Clock gates and the
# registers of a clock generated in its tree (the AXI domains behind their
# gates, for core_clk) are left out, as the top's sign-off leaves them.
proc top_register_arrivals {clock_name} {
  global slices
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    error "no clock $clock_name"
  }
  if {[$clock is_virtual]} {
    error "$clock_name is a virtual clock and reaches no register of the top"
  }
  foreach other [all_clocks] {
    if {![$other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set others {}
  foreach other [all_clocks] {
    if {$other ne $clock && [$other is_generated]} {
      foreach pin [all_registers -clock $other -clock_pins] {
        dict set others [get_full_name $pin] 1
      }
    }
  }
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $others $name]} {
      continue
    }
    if {[string match *gcp* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set inside 0
    foreach slice $slices {
      if {[string first $slice/ $name] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    lappend found [list $pin [expr {($late + $early) / 2.0}]]
  }
  if {![llength $found]} {
    error "$clock_name reaches no register of the top"
  }
  return $found
}

proc top_mean {arrivals} {
  set sum 0.0
  foreach item $arrivals {
    set sum [expr {$sum + [lindex $item 1]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

proc top_mean_arrival {clock_name} {
  global reference_pins
  set arrivals [top_register_arrivals $clock_name]
  set mean [top_mean $arrivals]
  if {![dict exists $reference_pins $clock_name]} {
    dict set reference_pins $clock_name [list "the mean" $mean $mean [llength $arrivals]]
  }
  return $mean
}

# The words '-clock CLOCK -reference_pin PIN' for the top's register nearest
# its mean; ties go to the first name in order
proc top_at_mean_arrival {clock_name} {
  global reference_pins
  set arrivals [top_register_arrivals $clock_name]
  set mean [top_mean $arrivals]
  set ranked [lmap item $arrivals {
    list [expr {abs([lindex $item 1] - $mean)}] [get_full_name [lindex $item 0]] [lindex $item 0] [lindex $item 1]
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin time
  dict set reference_pins $clock_name [list $label $time $mean [llength $arrivals]]
  return [list -clock $clock_name -reference_pin $pin]
}

set reference_pins {}
set file [open [dict get $inputs PFB_SDC]]
set sdc_text [read $file]
close $file
set calls [regexp -all {\m(at_mean_arrival|mean_clock_arrival)\M} $sdc_text]
set flat_sdc_text [regsub -all {\mat_mean_arrival\M} $sdc_text top_at_mean_arrival]
set flat_sdc_text [regsub -all {\mmean_clock_arrival\M} $flat_sdc_text top_mean_arrival]
set flat_sdc $out/flat.sdc
set file [open $flat_sdc w]
puts $file "# [dict get $inputs PFB_SDC], its $calls port budget references answered over the top's own registers (written by scripts/flat_timing.tcl)"
puts -nonewline $file $flat_sdc_text
close $file

set ::clock_tree_built 1
if {[catch {captured {read_sdc $flat_sdc}} messages]} {
  fail "the SDC stopped: $messages"
  finish
}
puts -nonewline $messages
set sdc_warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$sdc_warnings} {
  fail "$sdc_warnings warnings while reading the SDC"
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1

set clocks [get_clocks -quiet *]
if {![llength $clocks]} {
  fail "the SDC defines no clock"
  finish
}

# Every clock within the longest period that the limits allow
foreach clock $clocks {
  set name [get_full_name $clock]
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  set longest ""
  foreach table $limit_tables {
    if {[dict get $table kind] ne "timing.clock" || ![dict exists $table period_ns]} {
      continue
    }
    if {[dict exists $table modes] && $mode ni [dict get $table modes]} {
      continue
    }
    set pattern [dict get $table name]
    if {[string match $pattern $name] || [llength [lsearch -all -glob $sources $pattern]]} {
      set longest [dict get $table period_ns]
      break
    }
  }
  set period [get_property $clock period]
  if {$longest eq ""} {
    puts "flat_timing: clock $name, [format %.3f $period] ns, no period in the limits"
  } elseif {$period > $longest + 1e-6} {
    fail "clock $name has a period of $period ns, longer than the limit of $longest ns"
  } else {
    puts "flat_timing: clock $name, [format %.3f $period] ns, limit $longest ns"
  }
}

# Mean clock arrival at the registers of each level
set file [open [dict get $inputs PFB_SDC]]
set referenced [regexp -all -inline {(?:at_mean_arrival|mean_clock_arrival)\s+([A-Za-z0-9_]+)} [read $file]]
close $file
foreach clock $clocks {
  set name [get_full_name $clock]
  set sums {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set level top
    foreach slice $slices {
      if {[string first $slice/ [get_full_name $pin]] == 0} {
        set level slices
      }
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    dict incr sums $level,count
    dict set sums $level,sum [expr {($late + $early) / 2.0 + ([dict exists $sums $level,sum] ? [dict get $sums $level,sum] : 0.0)}]
  }
  set means {}
  foreach level {top slices} {
    if {[dict exists $sums $level,count]} {
      lappend means "$level [format %.3f [expr {[dict get $sums $level,sum] / [dict get $sums $level,count]}]] ns\
        ([dict get $sums $level,count])"
    }
  }
  if {[llength $means]} {
    puts "flat_timing: mean arrival of $name at the registers: [join $means {, }]"
  }
  if {$name in $referenced} {
    if {![dict exists $reference_pins $name]} {
      fail "the SDC names $name for port budgets, and no reference pin was chosen for it"
      continue
    }
    lassign [dict get $reference_pins $name] label time mean count
    puts "flat_timing: port budgets on $name from $label at [format %.3f $time] ns\
      (the mean of the top's $count registers: [format %.3f $mean] ns)"
  }
}

# The level of a pin: a slice copy, the top, or a port
proc level_of {pin} {
  global slices
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  foreach slice $slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

# Checks
# Setup at both corners and hold at both, each with recovery or removal. The
# worst endpoints are sorted by where they start and end, so that a miss on a
# path between the levels shows as one.
set checks {setup max hold min}
foreach {check side} $checks {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set limit [slack_limit $check]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    fail "$check: no constrained path ($worst)"
    continue
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set places {}
  foreach end $ends {
    set slack [get_property $end slack]
    set place "[level_of [get_property $end startpoint]] -> [level_of [get_property $end endpoint]]"
    if {![dict exists $places $place]} {
      dict set places $place [dict create worst $slack failing 0]
    }
    if {$slack < [dict get $places $place worst]} {
      dict set places $place worst $slack
    }
    if {$slack < 0} {
      dict set places $place failing [expr {[dict get $places $place failing] + 1}]
    }
  }
  set file [open $out/${check}_levels.txt w]
  puts $file "# $mode $corner $check: the [llength $ends] worst endpoints by where their paths start and end"
  dict for {place figures} $places {
    puts $file [format "%-28s %9.3f ns  %5d failing" $place [dict get $figures worst] [dict get $figures failing]]
  }
  close $file

  # The path ends are freed by the next search, report_checks included
  set path ""
  if {[llength $ends]} {
    set first [lindex $ends 0]
    set path "[get_full_name [get_property $first startpoint]] -> [get_full_name [get_property $first endpoint]]"
  }
  set ends {}
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/${check}_paths.txt
  set verdict [expr {$worst >= $limit ? "PASS" : "FAIL"}]
  lappend rows [list $mode $corner $check $verdict [format %.3f $worst] [format %.3f $total] $count $path]
  puts "flat_timing: $check $verdict, WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns,\
    $count failing endpoints, limit [format %.3f $limit] ns"
  if {$verdict eq "FAIL"} {
    puts "FAIL: $mode $corner $check WNS [format %.3f $worst] ns is below [format %.3f $limit] ns"
  }
}

# Transition
# The slice's timing views give their input pins no transition limit, so
# neither the top's flow nor the top's sign-off holds the slew of a top net
# at a slice pin, where the slice's first cell takes it (top-mend-1:
# 3.74 ns at u_slice_nw/rst_c_n at slow, where that cell's Liberty limit
# is 2.507 ns). Flat, every pin is held to its Liberty and SDC limits.
set count [sta::max_slew_violation_count]
set slack [sta::max_slew_check_slack]
if {![string is integer -strict $count] || ![string is double -strict $slack]} {
  fail "slew: no transition check ($count, $slack)"
} else {
  report_check_types -max_slew -violators -digits 3 > $out/slew_violators.txt
  set pin ""
  if {$count > 0} {
    set file [open $out/slew_violators.txt r]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - pin]} {
        break
      }
    }
    close $file
  }
  set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
  lappend rows [list $mode $corner slew $verdict [format %.3f $slack] - $count \
    [expr {$count ? "worst pin $pin" : "every pin within its transition limit"}]]
  puts "flat_timing: slew $verdict, [format %.3f $slack] ns to the nearest limit, $count pins over their limit"
  if {$verdict eq "FAIL"} {
    puts "FAIL: $mode $corner slew: $count pins over their transition limit, the first $pin"
  }
}

finish
