# hold repair of the shift mode on the routed database; the layout is timed at
# every corner that sign-off times, one mode at a time
export ECO_CORNERS = slow typ fast

# the flow's extraction read hold within 0.05 ns of sign-off's on the register
# paths of layout R1
export ECO_HOLD_MARGIN = 0.05
export ECO_HOLD_ARGS = -hold_margin $(ECO_HOLD_MARGIN) $(ECO_HOLD_TOOL_OPTIONS)

# a hold buffer adds up to about 1 ns at the slow corner, so nets of functional
# paths under 2 ns of setup slack get none in the first pass
export ECO_FUNC_SETUP_GUARD = 2.0
