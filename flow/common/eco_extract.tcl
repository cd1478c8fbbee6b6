# A routed database extracted as sign-off reads it, at the slow corner unless
# ECO_CAP_FACTOR says otherwise

# The kit's rules and 1.12 times the capacitance (0.88 at the fast corner,
# ECO_CAP_FACTOR=0.88). On the flow's own
# extraction the routed top of run 9 read -1.361 ns, where sign-off read
# -2.153 ns, and repair on it stopped short. The extraction reorders the
# wires of the database, after which the router refuses them (DRT-1010,
# non-orthogonal wire), so it runs in a session of its own and writes only
# the SPEF.
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor 1.12
if {[info exists ::env(ECO_CAP_FACTOR)] && $::env(ECO_CAP_FACTOR) ne ""} {
  set factor $::env(ECO_CAP_FACTOR)
}
adjust_rc -cc_factor $factor -gndc_factor $factor
write_spef $::env(ECO_SPEF)
utl::info FLW 94 "extracted [file tail $::env(ECO_DB)] to [file tail $::env(ECO_SPEF)]"
