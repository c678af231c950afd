# Fault case: the pool's chain count given to the partition
export SCAN_CHAINS = 32
