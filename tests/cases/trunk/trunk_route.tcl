# Routed trunk databases for check_trunk, from a top database after the clock tree
#
#   PFB_DB=4_cts.odb PFB_CASE=double|narrow|bare PFB_OUT=case.odb \
#     openroad -no_init -exit -threads 4 tests/cases/trunk/trunk_route.tcl
#
# double  the trunk with the clock_trunk rule; the check passes
# narrow  a rule of double spacing at the default width; the check fails
# bare    no rule; the check fails
#
# Only the trunk nets are kept and routed, so that a case takes minutes.

read_db $::env(PFB_DB)
set block [ord::get_db_block]
set flow [file join [file dirname [info script]] .. .. .. flow pfb_top]

source [file join $flow trunk.tcl]
set trunk [pfb_top_trunk_nets]
switch -- $::env(PFB_CASE) {
  double {}
  narrow {
    create_ndr -name clock_narrow -spacing {Metal2:TopMetal1 *2}
    foreach net $trunk {
      assign_ndr -ndr clock_narrow -net [$net getName]
    }
  }
  bare {
    foreach net $trunk {
      $net setNonDefaultRule NULL
    }
  }
  default {
    error "PFB_CASE must be double, narrow or bare"
  }
}

# Other signal nets
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && $net ni $trunk} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "kept [llength $trunk] trunk nets, removed $removed others"

source [file join $flow setup.tcl]
global_route
detailed_route -verbose 0
write_db $::env(PFB_OUT)
