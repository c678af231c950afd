# Fault case: an exception on a port that the partition does not have
set_false_path -from [get_ports lkp0_key*]
