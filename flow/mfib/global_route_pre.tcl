# mfib before global routing

# Clock nets on M4 to M7
# The tree is sized for clock wires on M5, and the shard clock branches cross
# the shards on M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
