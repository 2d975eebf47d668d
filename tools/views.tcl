# Router settings for writing the hand-off timing views

# Two inputs of one gate on the same net are timed one at a time, as in
# OpenSTA, which the sign-off and the top level use. Timed together they
# made the views ask for up to 17.5 ps more hold than flat timing at SS.
set_joint_inputs 0
