# pfb_slice global route: layer capacity and domain regions

# Horizontal capacity
# On the 990 um outline the voter nets that cross column b overflowed the
# horizontal layers by about 1,000 in 700 gcells with Metal3 at 0.2 and
# Metal5 at 0.1 (slice-groute-7a), and 30 extra passes did not bring it
# down. Those nets run east-west through column b, below SRAM b, on Metal3
# and Metal5 only. At 0.1 and 0.05 run 7 routed, but with PIPE_STAGES 13,
# whose product halves add 88 voted bits a domain, 65 stayed over in the
# middle of column b (slice-groute-8a), and the router then dropped the clock
# trunk's rule to make room. The router gets nearly all of both layers, and
# the 1,077 um outline gives both 8.8% more tracks than the 990 um one.
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal5 0.0

source [file join [file dirname [info script]] regions.tcl]

# Overflow
# With PIPE_STAGES 13 about 60 global-route cells in the middle of column b
# stayed over by one track after 30 extra passes (slice-groute-8a). The
# global routes keep them, the incremental ones after repair too, and the
# detailed router clears them.
source [file join [file dirname [info script]] .. common congestion_policy.tcl]
pfb::allow_congestion_after_repair
