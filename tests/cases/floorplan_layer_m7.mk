# Fault case: the partition routes on M7, which belongs to the pool
export MAX_ROUTING_LAYER = M7
