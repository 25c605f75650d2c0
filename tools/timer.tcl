# The layout tool's timer lets the inputs of a gate switch together by default, which read the pix_in control
# inputs and pix_out_ready up to 15 ps later than sign-off's timer does. Final timing and the timing models
# time each input on its own, as sign-off does.
set_joint_inputs 0
