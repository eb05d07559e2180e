# hold repair of the shift mode on the routed database; the layout is timed at
# every corner that sign-off times, one mode at a time
export ECO_CORNERS = slow typ fast

# the flow's extraction read hold within 0.05 ns of sign-off's on the register
# paths of layout R1
export ECO_HOLD_MARGIN = 0.05
export ECO_HOLD_ARGS = -hold_margin $(ECO_HOLD_MARGIN) $(ECO_HOLD_TOOL_OPTIONS)

# a hold buffer adds up to about 1 ns at the slow corner, and the lane-to-core
# word paths (6 ns bound) took up to 1.9 ns of delay cells for the shift mode's
# hold, so nets of functional paths under 3.5 ns of setup slack get none in the
# first pass (2.0 left 1.14 ns on such a path, 3.5 left 1.28 ns, 4.5 left 1.14 ns,
# on the layout of the R2-6 change)
export ECO_FUNC_SETUP_GUARD = 3.5

# post-route slew repair margin in percent; the flow's extraction reads less
# capacitance than the sign-off's at the slow corner
export ECO_SLEW_MARGIN = 15

# tied pins that placement moved beyond the tie cells' reach (specification,
# Floorplan) are tied again on the routed database, from a tie with room at
# least this much nearer, or from a new tie beside the pin
export TIE_ECO_MARGIN = 10
