# Metal2 and Metal3 carry most pin access, so the router keeps some of them back
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# clock nets that reach no register or macro, the trunk and the upper tree, on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# the timing repair after global routing mends the paths that fail its margins
# and leaves the others as they are: with no failing path it had rebuilt met
# paths with 497 buffers (0.3% of the cell area) on the second layout of
# release 1.2. GRT_REPAIR_TOOL_OPTIONS holds the layout tool's option for that.
# Scripts outside the flow's steps that source this file have no such helper.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::repair_timing_helper_flow] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_flow
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_flow {*}$args {*}$::env(GRT_REPAIR_TOOL_OPTIONS)
    }
}
