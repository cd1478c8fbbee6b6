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

# Nets on setup paths at slow (hold_keep.tcl) are dont_touch during the
# repair. Returns the nets marked, which were not dont_touch before.
proc pfb_top_keep_nets {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set marked {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 162 "net $name of [file tail $file] is not in the database"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  utl::info FLW 163 "[llength $marked] nets on setup paths at slow kept from the hold repair"
  return $marked
}

proc pfb_top_release_nets {marked} {
  foreach net $marked {
    $net setDoNotTouch 0
  }
}
