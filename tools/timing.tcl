# Router settings for the routed stages' timing on extracted parasitics

# Two inputs of one gate on the same net are timed one at a time, as in
# OpenSTA, which the sign-off uses. Timed together, on the final layout of
# release 1.2's third release run and the sign-off's parasitics, they took up
# to 26.6 ps off the SS setup slack of 665 endpoints and up to 25.6 ps off the
# FF hold slack of 1,124, by more than 1 ps each, and those figures steer the
# ECO's power recovery and hold repair.
set_joint_inputs 0
puts "timing: inputs on one net timed one at a time"
