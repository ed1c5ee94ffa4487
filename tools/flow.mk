# ==============================================================================
# flow.mk : tool command lines of the flow
# ==============================================================================

THREADS ?= 8

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_TOOL_FILES = tools/synth.tcl tools/flow.mk

SYNTH_RUN = env SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
            gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
            || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# ==============================================================================
# Layout
# ==============================================================================

LAYOUT_TOOL_FILES = tools/flow.mk

# $(call layout_run,SCRIPT,INPUT_DB,OUTPUT_DB)
layout_run = env SYNTH_NETLIST=$(SYNTH_DIR)/tmap.v FUNC_SDC=$(FUNC_SDC) $(if $(2),LAYOUT_IN=$(2)) LAYOUT_OUT=$(3) \
             laypnr -threads $(THREADS) -no_splash -exit $(1) > $(basename $(3)).log 2>&1 \
             || { tail -20 $(basename $(3)).log; exit 1; }

# ==============================================================================
# Pictures
# ==============================================================================

# $(call picture_run,DEF,PNG,LOG[,SCRIPT])
picture_run = env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_REPORT=$(basename $(3)).rpt \
              openroad -threads $(THREADS) -no_splash -exit $(or $(4),flow/picture.tcl) > $(3) 2>&1 \
              || { tail -20 $(3); exit 1; }
