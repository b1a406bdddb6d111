# Inputs of one gate that share a net are timed one by one, as the sign-off
# timer does. Timed together they cost up to 8 ps more on the crossing paths
# of scan shift at SS.
set_joint_inputs 0
