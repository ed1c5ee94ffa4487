# ==============================================================================
# reports.mk : command lines of the layout reports
# ==============================================================================

# $(call layout_report_run,SCRIPT,LOG)
layout_report_run = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1
