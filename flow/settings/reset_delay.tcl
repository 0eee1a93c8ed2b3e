# Settings of the change on the routed design

# Delay cell ahead of the reset pins of the core reset synchronizer
# In shift mode test_mode bypasses the synchronizer, so rst_n is timed as an ordinary input from the mean clock
# arrival, and its removal check at these two flops missed by 3.5 ps at FF. The smallest delay buffer of the kit
# adds about 15 ps there and takes about 35 ps of the functional recovery bound at SS, which has over 150 ps.
# It drives only these two pins, so the other paths of rst_n keep their delay.
set reset_delay_cell HB1xp67_ASAP7_75t_R
set reset_delay_registers {u_core_reset.*}
set reset_delay_pin RESETN
set reset_delay_count 2
