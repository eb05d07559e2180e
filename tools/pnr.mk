# options of the layout tool's own, passed to the flow's steps
PNR_CTS_OPTIONS = -max_skew 0.3
# the hold repair of the ECO pads only the ends that miss its margin
PNR_ECO_HOLD_OPTIONS = -hold_missed_only
# the repair after global routing changes the cells of failing paths alone
PNR_GRT_REPAIR_OPTIONS = -few_cells
# the functional ECO's setup repair keeps every frozen cell in place
PNR_ECO_SETUP_OPTIONS = -skip_placing_again -skip_cell_moves
PNR_LAYOUT_VARS = CTS_TOOL_OPTIONS='$(PNR_CTS_OPTIONS)' ECO_HOLD_TOOL_OPTIONS='$(PNR_ECO_HOLD_OPTIONS)' \
                  GRT_REPAIR_TOOL_OPTIONS='$(PNR_GRT_REPAIR_OPTIONS)'
