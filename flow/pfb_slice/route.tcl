# pfb_slice detailed route: fences released for the router's antenna repair

# The antenna repair after routing places its diodes itself, and a diode in
# no group finds no site in the fences (DPL-0036). The floorplan's record of
# the fences stays in the database for the checks.
source $::env(PFB_SETUP)
pfb::remove_fences

# Rules of the clock gates' root nets
# The tree builder routes the root net of each clock gate's tree at double
# spacing. The queue's gates in column b stand by the port edge, where the
# queue's pins crowd Metal2, and the router's last violations gather between
# those roots and queue nets: 48 of the 76 violations that slice-diode-1's
# router held after its 15th pass name a gate root, at about 25 minutes a
# pass. With the default rule from the start (slice-route-13t), the router
# had fewer violations at each of its first seven passes. The trunk keeps
# its own rule.
set pfb_gate_roots 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_0_clock_gate_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr pfb_gate_roots
  }
}
utl::info FLW 116 "default rule on $pfb_gate_roots clock gate root nets before routing"
