# Timing settings for the hand-off models

# Time the inputs of a gate that carry one signal one at a time, as the
# sign-off timer does. With the router's default, which lets them switch
# together, out_tvalid and in_ready came out up to 12 ps fast at SS.
set_joint_inputs 0
