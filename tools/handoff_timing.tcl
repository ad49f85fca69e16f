# Timing semantics of the hand-off views and their check
# The router times the inputs of a gate that carry one signal as switching together, which
# the sign-off timer and OpenSTA do not: a model written that way read the hold of
# s_axis_tdata[113] 11.5 ps pessimistic at SS against OpenSTA on the same netlist, parasitics
# and boundary SDC, where an AO32x1 whose A2 and A3 share a net falls in 18.86 ps instead of
# 30.19. The views and the check that compares them time each input on its own, as sign-off
# does. The layout stages keep the router's default.
set_joint_inputs 0
