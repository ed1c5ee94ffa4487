# ==============================================================================
# views.mk : tool command lines of the hand-off views
# ==============================================================================

VIEWS_THREADS    = 4
VIEWS_TOOL_FILES = tools/views.mk

# $(call views_run,SCRIPT,LOG,SETTINGS)
views_run = env $(3) laypnr -threads $(VIEWS_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
            || { tail -20 $(2); exit 1; }

# laypnr stamps its name and version on the first line of each file that it
# writes. $(call views_stamp,RAW,VIEW,HEADER) puts the project's header line
# in its place, so that a committed view names its own generator and does
# not change with the tool's version.
views_stamp = { echo '$(3)'; sed '1{/generated-by: laypnr /d}' $(1); } > $(2) && rm $(1)
