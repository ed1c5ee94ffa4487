# ==============================================================================
# reports.mk : the project's own layout reports
# ==============================================================================

REPORT_PLACE_DIR ?= build/place
REPORT_FINAL_DIR ?= build/final
REPORT_BENCH_DIR ?= build/bench
REPORT_DIR       ?= build/reports
REPORT_SDC       ?= constraints/func.sdc

# make latency writes one log for each lane count that the bench is built for.
LATENCY_LOGS     ?= $(REPORT_BENCH_DIR)/latency_2/run.log $(REPORT_BENCH_DIR)/latency_4/run.log

REPORT_FILES = $(addprefix $(REPORT_DIR)/,layout_place.txt layout_final.txt clocks.txt latency.txt)

.PHONY: reports reports-built reports-selftest

# ==============================================================================
# Reports
# ==============================================================================

# The reports read the results as they stand and rebuild nothing. Every report
# is written even after another one fails, so that one run shows all figures.
reports:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_FILES)
	@status=0; \
	python3 scripts/layout_report.py $(REPORT_PLACE_DIR)/3_place.def --out $(REPORT_DIR)/layout_place.txt || status=1; \
	python3 scripts/layout_report.py $(REPORT_FINAL_DIR)/6_final.def --out $(REPORT_DIR)/layout_final.txt || status=1; \
	env REPORT_DB=$(REPORT_FINAL_DIR)/6_final.odb REPORT_SPEF=$(REPORT_FINAL_DIR)/6_final.spef \
	    REPORT_SDC=$(REPORT_SDC) REPORT_OUT=$(REPORT_DIR)/clocks.txt \
	    $(call layout_report_run,scripts/clock_report.tcl,$(REPORT_DIR)/clocks.log) \
	  || { tail -20 $(REPORT_DIR)/clocks.log; status=1; }; \
	test -f $(REPORT_DIR)/clocks.txt && cat $(REPORT_DIR)/clocks.txt; \
	python3 scripts/latency_report.py $(LATENCY_LOGS) --out $(REPORT_DIR)/latency.txt || status=1; \
	exit $$status

# The same reports once the results that they read are built: make signoff
# runs this one, since its jobs start side by side on an empty build folder.
reports-built: $(REPORT_PLACE_DIR)/3_place.odb $(REPORT_FINAL_DIR)/6_final.odb latency
	$(MAKE) reports

# ==============================================================================
# Self-test
# ==============================================================================

# $(call expect_exit,CODE,CASE,COMMAND)
expect_exit = ( $(3) ) > /dev/null 2>&1; code=$$?; \
              if [ $$code -eq $(1) ]; then echo "pass  $(2): exit $$code"; \
              else echo "FAIL  $(2): exit $$code, not $(1)"; status=1; fi

# Each report must refuse input that it cannot read (exit 2) and fail a
# figure over its bar (exit 1).
reports-selftest:
	@mkdir -p $(REPORT_DIR)/selftest
	@status=0; \
	$(call expect_exit,2,truncated DEF,python3 scripts/layout_report.py tests/cases/layout_truncated.def); \
	$(call expect_exit,1,DEF without standard cells,python3 scripts/layout_report.py tests/cases/layout_empty.def); \
	$(call expect_exit,1,DEF over the SLVT share,python3 scripts/layout_report.py tests/cases/layout_slvt.def); \
	$(call expect_exit,2,latency log without the figure,python3 scripts/latency_report.py tests/cases/latency_no_figure.log); \
	$(call expect_exit,1,latency log over the limit,python3 scripts/latency_report.py tests/cases/latency_over.log); \
	$(call expect_exit,2,clock report without its database,\
	  env REPORT_DB=tests/cases/clock_missing.odb REPORT_SPEF=tests/cases/clock_missing.spef \
	    REPORT_SDC=$(REPORT_SDC) REPORT_OUT=$(REPORT_DIR)/selftest/clocks.txt \
	    $(call layout_report_run,scripts/clock_report.tcl,$(REPORT_DIR)/selftest/clocks.log)); \
	exit $$status
