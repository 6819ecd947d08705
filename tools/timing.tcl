# Router timing settings for the views and flat timing

# Time the inputs of a gate that carry one signal one by one, as the sign-off timer does. The router's default
# times them as switching together, which put up to 14 ps on the port arcs of the views behind OA331 and OA332
# gates fed twice by one address bit.
set_joint_inputs 0
