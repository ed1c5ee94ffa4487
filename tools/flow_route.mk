# ==============================================================================
# flow_route.mk : tool command lines from the clock tree to the final layout
# ==============================================================================

# laypnr's estimates follow the extraction rules from the clock tree on.
LAYOUT_ESTIMATES = tools/layout_estimates.tcl
ROUTE_TOOL_FILES = tools/flow.mk tools/flow_route.mk $(LAYOUT_ESTIMATES)

# $(call late_layout_run,SCRIPT,INPUT_DB,OUTPUT_DB)
late_layout_run = env LAYOUT_ESTIMATES=$(LAYOUT_ESTIMATES) $(call layout_run,$(1),$(2),$(3))
