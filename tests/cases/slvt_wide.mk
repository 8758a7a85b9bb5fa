export PLATFORM          = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
