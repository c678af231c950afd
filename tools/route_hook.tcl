# Global routing hook of the pool: no repeaters against switching neighbours

# The router's repair otherwise buffers every net into or over the
# partitions for crosstalk (RSZ-9972, about 16,500 buffers in the strip),
# which no limit of the specification asks for and which crowds the strip.
set_signoff_parts -noise_cures 0
