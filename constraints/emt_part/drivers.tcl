# Port drivers
#
# Kept apart from the budgets because the partition's timing views are written
# without them. A driving cell on clk would be counted into every arc of the view.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
