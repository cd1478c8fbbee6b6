# Constraints and untouched nets of the top's hold stages

# Constraints of the stage's mode
# HOLD_MODE=func reads the functional constraints again over those written
# with the database. HOLD_MODE=shift reads the shift constraints alone, as
# sign-off does, so that the chain ports get their hold budget against
# scan_clk. The modes take a session each: deleting the functional clocks to
# read the shift ones in place stopped OpenSTA on the budgets' reference pins
# (ORD-2018), and with read_sdc -mode the AXI clocks lost their master
# (STA-1062) or the session crashed in Sdc::deleteClkPinMappings.
proc pfb_top_load_mode {db sdc} {
  set setup [file join [file dirname [info script]] setup.tcl]
  if {$::env(HOLD_MODE) eq "shift"} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$db
    source $setup
    set ::clock_tree_built 1
    read_sdc $::env(PFB_TOP_SHIFT_SDC)
    source $::env(LAYER_PARASITICS_FILE)
  } elseif {$::env(HOLD_MODE) eq "func"} {
    load_design $db $sdc
    source $setup
    set ::clock_tree_built 1
    read_sdc $::env(PFB_TOP_SDC)
  } else {
    utl::error FLW 161 "HOLD_MODE must be func or shift, not $::env(HOLD_MODE)"
  }
  set_propagated_clock [all_clocks]
}

# Register-to-register hold in shift mode
# The shift pass repairs the paths from scan_in and to scan_out alone, so
# hold between registers and slices is cut in its session. Shift mode times
# those paths through the same scan data pins as the functional pass, which
# has repaired them, and a delay cell there would be weighed against the
# 40 ns of scan_clk, where the functional setup that it could break is not
# loaded.
proc pfb_top_limit_shift_pass {} {
  if {$::env(HOLD_MODE) eq "shift"} {
    set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
  }
}

# Nets with loads on setup paths at slow (hold_keep.tcl) are dont_touch
# during the repair while one of those loads is within the repair's hold
# margin, since repair_timing would then move it behind a delay cell. The
# other nets stay free: a delay cell there drives only loads that miss hold,
# and those have setup slack to spare. A listed load that the repair moves
# all the same (its hold slack can only fall by the few picoseconds that a
# delay cell on another branch takes off its driver's load) is reported
# after the repair. Returns the nets marked and the listed load pins of the
# nets left free.
proc pfb_top_keep_nets {file margin} {
  set stream [open $file]
  set listed [dict create]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  close $stream

  set ports [dict create]
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }

  set marked {}
  set free {}
  set found 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    if {![dict exists $listed $name]} {
      continue
    }
    incr found
    set loads [dict get $listed $name]
    set objects {}
    set near 0
    foreach load [get_pins -quiet -of_objects $net] {
      if {[lsearch -exact $loads [get_full_name $load]] >= 0} {
        lappend objects $load
        set near [expr {$near || [pfb_top_near_hold $load $margin]}]
      }
    }
    foreach load $loads {
      if {[dict exists $ports $load]} {
        set near [expr {$near || [pfb_top_near_hold [dict get $ports $load] $margin]}]
      }
    }
    if {$near && ![$db_net isDoNotTouch]} {
      $db_net setDoNotTouch 1
      lappend marked $db_net
    } elseif {!$near} {
      lappend free [list $db_net $objects]
    }
  }
  if {$found != [dict size $listed]} {
    utl::error FLW 162 "[expr {[dict size $listed] - $found}] nets of [file tail $file] are not in the database"
  }
  utl::info FLW 163 "[llength $marked] of [dict size $listed] nets with loads on setup paths at slow kept from the hold repair"
  return [list $marked $free]
}

proc pfb_top_near_hold {load margin} {
  set slack [get_property $load slack_min]
  return [expr {[string is double -strict $slack] && $slack < $margin}]
}

# Listed loads of the free nets that the repair moved behind a delay cell
proc pfb_top_moved_loads {free} {
  set moved 0
  foreach entry $free {
    lassign $entry db_net objects
    foreach load $objects {
      set net [get_nets -quiet -of_objects $load]
      if {$net eq "" || [sta::sta_to_db_net $net] ne $db_net} {
        utl::warn FLW 164 "[get_full_name $load] on a setup path at slow is no longer on [$db_net getName]"
        incr moved
      }
    }
  }
  utl::info FLW 165 "$moved loads on setup paths at slow moved by the hold repair"
}

proc pfb_top_release_nets {marked} {
  foreach net $marked {
    $net setDoNotTouch 0
  }
}
