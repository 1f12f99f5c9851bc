# Router timer settings for the timing models

# Time the inputs of a gate that share one net one at a time, as the sign-off
# timer does. The router's default treats them as one joint edge, which took
# about 15 ps off the early fall of each AO32 gate with A2 and A3 on one net at
# SS, so the models asked for that much more hold time than the flat block.
set_joint_inputs 0
