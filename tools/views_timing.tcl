# Router settings of the timing views

# Time the inputs of a gate that carry one signal one by one, as sign-off does
# Timed as switching together, the ready inputs read up to 7 ps less slack at SS than in sign-off's timer.
set_joint_inputs 0
