# Port budgets against $port_clock
#
# Every signal port is registered at both ends of a one-cycle crossing to the
# pool, so one budget holds for all of them. The 420 ps outside cover the pool's
# register and about 465 um of buffered wire.

set outside_max 420
set input_min 0
set output_min -10

# Loads go first, because at_mean_arrival reads them
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Inputs
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min $input_min $inputs

# Outputs
set_output_delay {*}$outside -max $outside_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
