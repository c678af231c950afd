# ECO hook: price of speed for the router's setup repair

# At its default price the repair stops short of a miss of a few per cent,
# although a quarter of the pool's core is still free.
set_opt_config -area_per_period 20
