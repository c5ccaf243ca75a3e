# mfib_shard before global routing

# Clock nets on M4 to M6
# The tree is sized for clock wires on M5. Left to the router, its leaf nets
# went mostly to M2 and M3, whose wires have two to three times the
# resistance, and their registers saw 88 ps of clock slew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
