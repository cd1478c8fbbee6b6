# Constraints of the top's hold stages in each mode

# Constraints of the stage's mode
# HOLD_MODE=func reads the functional constraints again over those written
# with the database. HOLD_MODE=shift reads the shift constraints alone, as
# sign-off does, so that the chain ports get their hold budget against
# scan_clk. The modes take a session each: deleting the functional clocks to
# read the shift ones in place stopped OpenSTA on the budgets' reference pins
# (ORD-2018), and read_sdc -mode crashed it (signal 11 in
# Sdc::deleteClkPinMappings).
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
# The shift pass repairs the chain ports alone. Between registers shift mode
# times the same scan data pins as the functional pass, which has repaired
# them, and a delay cell there would be weighed against the 40 ns of
# scan_clk, where the functional setup that it could break is not loaded.
proc pfb_top_limit_shift_pass {} {
  if {$::env(HOLD_MODE) eq "shift"} {
    set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
  }
}
