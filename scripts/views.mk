# ==============================================================================
# views.mk : hand-off views of the base and ECO revisions
# ==============================================================================

# The views of one revision, REV=base unless given. The ECO revision (REV=eco)
# needs its routed database in build/eco/final, which make builds first.
REV ?= base

VIEWS_SOURCE_base = build/final
VIEWS_SOURCE_eco  = build/eco/final
VIEWS_SOURCE      = $(VIEWS_SOURCE_$(REV))
ifeq ($(VIEWS_SOURCE),)
$(error REV is base or eco, not $(REV))
endif

VIEWS_DB        = $(VIEWS_SOURCE)/6_final.odb
VIEWS_DIR       = build/views/$(REV)
VIEWS_COMMITTED = views/$(REV)
VIEWS_CORNERS   = ss tt ff
VIEWS_MODES     = func shift

VIEWS_BUILT = $(addprefix $(VIEWS_DIR)/,tmap.gds tmap.odb tmap.def tmap.v tmap.lef tmap_pins.txt \
                $(foreach corner,$(VIEWS_CORNERS),tmap_$(corner).lib) \
                $(foreach mode,$(VIEWS_MODES),tmap_$(mode).sdc))
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tmap_$(corner).spef)

# Views that are committed under views/REV and compared with a fresh build
VIEWS_KEPT = tmap.lef tmap_pins.txt $(foreach corner,$(VIEWS_CORNERS),tmap_$(corner).lib)

.PHONY: views views-rev views-base views-eco views-commit views-check views-selftest
.NOTINTERMEDIATE: $(VIEWS_DIR)/model_%.sha $(VIEWS_DIR)/sdc_%.sha

# make views builds both revisions, views-rev the one that REV names.
views: views-base views-eco

# The routed results come first, so that the views never race the flow that
# writes them when make runs jobs side by side.
views-base: $(VIEWS_SOURCE_base)/6_final.odb $(VIEWS_SOURCE_base)/6_final.gds
	$(MAKE) views-rev REV=base

views-eco: $(VIEWS_SOURCE_eco)/6_final.odb $(VIEWS_SOURCE_eco)/6_final.gds
	$(MAKE) views-rev REV=eco

# Each corner's parasitics come with its timing model.
views-rev: $(VIEWS_BUILT)
	@for spef in $(VIEWS_SPEFS); do test -s $$spef || { echo "views: $$spef is missing"; exit 1; }; done

# ==============================================================================
# Flow results
# ==============================================================================

# Every view follows the content of the revision's results, never their dates,
# since a copied build keeps the dates of the run that made it.
VIEWS_SOURCE_FILES = $(addprefix $(VIEWS_SOURCE)/6_final.,odb def v gds)

$(VIEWS_DIR)/source.sha: $(VIEWS_DB) $(VIEWS_SOURCE)/6_final.gds FORCE
	$(call hash_inputs,$(VIEWS_SOURCE),$(VIEWS_SOURCE_FILES))

$(VIEWS_DIR)/tmap.gds: $(VIEWS_DIR)/source.sha
	cp $(VIEWS_SOURCE)/6_final.gds $@

$(VIEWS_DIR)/tmap.odb: $(VIEWS_DIR)/source.sha
	cp $(VIEWS_DB) $@

$(VIEWS_DIR)/tmap.def: $(VIEWS_DIR)/source.sha
	cp $(VIEWS_SOURCE)/6_final.def $@

$(VIEWS_DIR)/tmap.v: $(VIEWS_DIR)/source.sha
	cp $(VIEWS_SOURCE)/6_final.v $@

$(VIEWS_DIR)/tmap_pins.txt: $(VIEWS_DIR)/source.sha scripts/pin_list.py
	python3 scripts/pin_list.py $(VIEWS_SOURCE)/6_final.def --out $@

# ==============================================================================
# Abstract
# ==============================================================================

views_abstract_run = $(call views_run,flow/views_abstract.tcl,$(VIEWS_DIR)/abstract.log,\
                       VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_DIR)/abstract.lef)

$(VIEWS_DIR)/abstract.sha: $(VIEWS_DIR)/source.sha FORCE
	$(call hash_inputs,$(views_abstract_run),$(VIEWS_DIR)/source.sha flow/views_abstract.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/tmap.lef: $(VIEWS_DIR)/abstract.sha
	$(views_abstract_run)
	$(call views_stamp,$(VIEWS_DIR)/abstract.lef,$@,# tmap.lef : abstract of tmap written by flow/views_abstract.tcl)

# ==============================================================================
# Parasitics and timing models
# ==============================================================================

# The models are written from the functional constraints without the inputs'
# driving cell, which the model would otherwise count into every arc.
VIEWS_MODEL_SDC = build/views/func_model.sdc

$(VIEWS_MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

views_lib_header = /* tmap_$(1).lib : timing model of tmap at the $(1) corner written by flow/views_model.tcl */

# $(call views_model_run,CORNER)
views_model_run = $(call views_run,flow/views_model.tcl,$(VIEWS_DIR)/model_$(1).log,\
                    VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_MODEL_SDC) \
                    VIEWS_SPEF=$(VIEWS_DIR)/tmap_$(1).spef VIEWS_LIB=$(VIEWS_DIR)/model_$(1).lib)

$(VIEWS_DIR)/model_%.sha: $(VIEWS_DIR)/source.sha $(VIEWS_MODEL_SDC) FORCE
	$(call hash_inputs,$(call views_model_run,$*),$(VIEWS_DIR)/source.sha $(VIEWS_MODEL_SDC) flow/settings.tcl \
	  flow/views_corner.tcl flow/views_model.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/tmap_%.lib: $(VIEWS_DIR)/model_%.sha
	$(call views_model_run,$*)
	$(call views_stamp,$(VIEWS_DIR)/model_$*.lib,$(VIEWS_DIR)/tmap_$*.lib,$(call views_lib_header,$*))

# ==============================================================================
# Constraints
# ==============================================================================

# Each mode's constraints are written with the port budgets resolved on the
# routed tree at the slow and fast corners. The model hashes stand for the
# parasitics that they made.
# $(call views_sdc_run,MODE)
views_sdc_run = $(call views_run,flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$(1).log,\
                  VIEWS_DB=$(VIEWS_DB) VIEWS_SLOW_SPEF=$(VIEWS_DIR)/tmap_ss.spef \
                  VIEWS_FAST_SPEF=$(VIEWS_DIR)/tmap_ff.spef VIEWS_MODE_SDC=constraints/$(1).sdc \
                  VIEWS_SDC_OUT=$(VIEWS_DIR)/sdc_$(1).sdc)

$(VIEWS_DIR)/sdc_%.sha: $(VIEWS_DIR)/tmap_ss.lib $(VIEWS_DIR)/tmap_ff.lib FORCE
	$(call hash_inputs,$(call views_sdc_run,$*),$(VIEWS_DIR)/model_ss.sha $(VIEWS_DIR)/model_ff.sha \
	  constraints/$*.sdc flow/settings.tcl flow/views_sdc.tcl $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/tmap_%.sdc: $(VIEWS_DIR)/sdc_%.sha
	$(call views_sdc_run,$*)
	$(call views_stamp,$(VIEWS_DIR)/sdc_$*.sdc,$@,# tmap_$*.sdc : $* mode constraints of tmap written by flow/views_sdc.tcl)

# ==============================================================================
# Committed views
# ==============================================================================

views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# ==============================================================================
# Timing model check
# ==============================================================================

# The port budgets of each model are held to those of the routed block,
# timed with the same libraries, parasitics and constraints.
VIEWS_CHECK_CORNERS = ss ff

# $(call views_ports_run,CORNER)
views_ports_run = $(call views_run,flow/views_ports.tcl,$(VIEWS_DIR)/ports_$(1).log,\
                    VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_DIR)/tmap_$(1).spef \
                    VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_OUT=$(VIEWS_DIR)/ports_$(1).txt)

$(VIEWS_DIR)/ports_%.txt: $(VIEWS_DIR)/tmap_%.lib flow/views_corner.tcl flow/views_ports.tcl
	$(call views_ports_run,$*)

views-check: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_DIR)/ports_$(corner).txt)
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  python3 scripts/check_timing_model.py --lib $(VIEWS_DIR)/tmap_$$corner.lib \
	    --ports $(VIEWS_DIR)/ports_$$corner.txt --sdc $(VIEWS_MODEL_SDC) \
	    --out $(VIEWS_DIR)/model_check_$$corner.txt || status=1; \
	done; \
	exit $$status

# The check must refuse input that it cannot read (exit 2) and fail a model
# that strays from the block (exit 1), and the pin list a cut DEF.
views-selftest:
	@status=0; \
	$(call expect_exit,0,model equal to the block,python3 scripts/check_timing_model.py \
	  --lib tests/cases/timing_model.lib --ports tests/cases/timing_model_ports.txt --sdc tests/cases/timing_model.sdc); \
	$(call expect_exit,1,model 5 ps from the block,python3 scripts/check_timing_model.py \
	  --lib tests/cases/timing_model.lib --ports tests/cases/timing_model_off.txt --sdc tests/cases/timing_model.sdc); \
	$(call expect_exit,2,cut model,python3 scripts/check_timing_model.py \
	  --lib tests/cases/timing_model_cut.lib --ports tests/cases/timing_model_ports.txt --sdc tests/cases/timing_model.sdc); \
	$(call expect_exit,2,constraints with a driving cell,python3 scripts/check_timing_model.py \
	  --lib tests/cases/timing_model.lib --ports tests/cases/timing_model_ports.txt --sdc constraints/func.sdc); \
	$(call expect_exit,2,pin list of a cut DEF,python3 scripts/pin_list.py tests/cases/layout_truncated.def \
	  --out build/views/selftest_pins.txt); \
	exit $$status
