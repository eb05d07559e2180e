# options of the layout tool's own, passed to the flow's steps
PNR_CTS_OPTIONS = -max_skew 0.3
PNR_LAYOUT_VARS = CTS_TOOL_OPTIONS='$(PNR_CTS_OPTIONS)'
