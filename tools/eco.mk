# ==============================================================================
# eco.mk : tool command lines of the functional ECO
# ==============================================================================

ECO_DESIGN    ?= build/eco/design.json
ECO_SYNTH_DIR  = build/eco/synth
ECO_FINAL_DIR  = build/eco/final
ECO_EQ_DIR     = build/eqcheck/eco
ECO_THREADS    = 8

ECO_BASE_SYNTH  = build/synth/tmap.v
ECO_BASE_FINAL  = build/final
ECO_BASE_CHAINS = build/place/scan_chains.txt
ECO_BASE_ROUTE  = build/route/route.txt

# Registers whose loads may take a gated copy of the register, the lanes'
# window valid bits, which the patched revision reads as lane requests.
ECO_SUBSTITUTE = u_window.window_valid_q[0] u_window.window_valid_q[1]

# The copy's sources are read when a recipe is expanded, after make has
# written the design file.
eco_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
eco_libs      = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_lib]' | tclsh)

.PHONY: eco-synth eco-patch eco eco-gds equiv-eco

eco-synth: $(ECO_SYNTH_DIR)/tmap.v
eco-patch: $(ECO_FINAL_DIR)/eco_patch.tcl
eco:       $(ECO_FINAL_DIR)/6_final.odb
eco-gds:   $(ECO_FINAL_DIR)/6_final.gds

CLEAN_DIRS += $(ECO_SYNTH_DIR) $(ECO_FINAL_DIR) $(ECO_EQ_DIR)

# ==============================================================================
# Synthesis
# ==============================================================================

# The base's script, settings, dont-use list and register policy.
ECO_SYNTH_RUN = env SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(ECO_THREADS) RTL_FILES="$(eco_rtl_files)" \
                SYNTH_SDC=$(FUNC_SDC) gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
                || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

$(ECO_SYNTH_DIR)/synth.sha: $(ECO_DESIGN) FORCE
	$(call hash_inputs,$(ECO_SYNTH_RUN),$(eco_rtl_files) $(FUNC_SDC) flow/settings.tcl $(SYNTH_TOOL_FILES) tools/eco.mk)

$(ECO_SYNTH_DIR)/tmap.v: $(ECO_SYNTH_DIR)/synth.sha
	$(ECO_SYNTH_RUN)

# ==============================================================================
# Patch
# ==============================================================================

ECO_PATCH_RUN = python3 scripts/eco_patch.py --base $(ECO_BASE_SYNTH) --new $(ECO_SYNTH_DIR)/tmap.v \
                --routed $(ECO_BASE_FINAL)/6_final.v $(addprefix --lib ,$(eco_libs)) \
                $(foreach register,$(ECO_SUBSTITUTE),--substitute '$(register)') \
                --patch $(ECO_FINAL_DIR)/eco_patch.tcl --report $(ECO_FINAL_DIR)/eco_patch.txt \
                > $(ECO_FINAL_DIR)/eco_patch.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/eco_patch.log; exit 1; }

$(ECO_FINAL_DIR)/patch.sha: $(ECO_SYNTH_DIR)/tmap.v $(ECO_BASE_SYNTH) $(ECO_BASE_FINAL)/6_final.odb FORCE
	$(call hash_inputs,$(ECO_PATCH_RUN),$(ECO_SYNTH_DIR)/tmap.v $(ECO_BASE_SYNTH) $(ECO_BASE_FINAL)/6_final.v \
	  scripts/eco_patch.py flow/settings.tcl)

$(ECO_FINAL_DIR)/eco_patch.tcl: $(ECO_FINAL_DIR)/patch.sha
	$(ECO_PATCH_RUN)

# ==============================================================================
# Layout
# ==============================================================================

# $(call eco_layout_run,SCRIPT,INPUT_DB,OUTPUT_DB)
eco_layout_run = env FUNC_SDC=$(FUNC_SDC) LAYOUT_ESTIMATES=$(LAYOUT_ESTIMATES) LAYOUT_IN=$(2) LAYOUT_OUT=$(3) \
                 ECO_PATCH=$(ECO_FINAL_DIR)/eco_patch.tcl ECO_BASE_SPEF=$(ECO_BASE_FINAL)/6_final.spef \
                 ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) ECO_CHAINS_OUT=$(ECO_FINAL_DIR)/scan_chains.txt \
                 ECO_CELLS=$(ECO_FINAL_DIR)/eco_cells.txt ECO_BASE_FINAL_REPORT=$(ECO_BASE_FINAL)/final.txt \
                 ECO_BASE_ROUTE_REPORT=$(ECO_BASE_ROUTE) \
                 laypnr -threads $(ECO_THREADS) -no_splash -exit $(1) > $(basename $(3)).log 2>&1 \
                 || { tail -20 $(basename $(3)).log; exit 1; }

ECO_LAYOUT_FILES = $(LATE_FLOW_FILES) tools/eco.mk

$(ECO_FINAL_DIR)/global.sha: $(ECO_FINAL_DIR)/eco_patch.tcl $(ECO_BASE_FINAL)/6_final.odb FORCE
	$(call hash_inputs,$(call eco_layout_run,flow/eco.tcl,$(ECO_BASE_FINAL)/6_final.odb,$(ECO_FINAL_DIR)/eco_global.odb),\
	  $(ECO_FINAL_DIR)/eco_patch.tcl $(ECO_BASE_FINAL)/6_final.odb $(ECO_BASE_FINAL)/6_final.spef \
	  $(ECO_BASE_CHAINS) $(ECO_LAYOUT_FILES) flow/eco.tcl)

$(ECO_FINAL_DIR)/eco_global.odb: $(ECO_FINAL_DIR)/global.sha
	$(call eco_layout_run,flow/eco.tcl,$(ECO_BASE_FINAL)/6_final.odb,$@)

$(ECO_FINAL_DIR)/final.sha: $(ECO_FINAL_DIR)/eco_global.odb FORCE
	$(call hash_inputs,$(call eco_layout_run,flow/eco_route.tcl,$(ECO_FINAL_DIR)/eco_global.odb,$(ECO_FINAL_DIR)/6_final.odb),\
	  $(ECO_FINAL_DIR)/eco_global.odb $(ECO_BASE_FINAL)/final.txt $(ECO_BASE_ROUTE) $(ECO_LAYOUT_FILES) flow/eco_route.tcl)

$(ECO_FINAL_DIR)/6_final.odb: $(ECO_FINAL_DIR)/final.sha
	$(call eco_layout_run,flow/eco_route.tcl,$(ECO_FINAL_DIR)/eco_global.odb,$@)

$(ECO_FINAL_DIR)/gds.sha: $(ECO_FINAL_DIR)/6_final.odb FORCE
	$(call hash_inputs,$(call gds_run,$(ECO_FINAL_DIR)/6_final.def,$(ECO_FINAL_DIR)/6_final.gds,$(ECO_FINAL_DIR)/gds.log),\
	  $(ECO_FINAL_DIR)/6_final.def flow/gds.py)

$(ECO_FINAL_DIR)/6_final.gds: $(ECO_FINAL_DIR)/gds.sha
	$(call gds_run,$(ECO_FINAL_DIR)/6_final.def,$@,$(ECO_FINAL_DIR)/gds.log)

# ==============================================================================
# Equivalence
# ==============================================================================

# The routed ECO netlist against a reference from the patched sources, with
# the hints of the ECO synthesis, scan_out taken off both as for the base.
equiv-eco: $(ECO_FINAL_DIR)/6_final.odb
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top $(eq_top) $(addprefix --lib ,$(eq_libs)) --remove-port scan_out \
	  -o $(ECO_EQ_DIR)/in/ref.v $(eco_rtl_files)
	python3 -c "$$eq_drop_scan_out" $(ECO_FINAL_DIR)/6_final.v $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(eq_top)|g' -e "s|@LIBERTY@|$(eq_liberty)|" \
	  -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(EQ_THREADS)|' \
	  tools/eqcheck.yaml.in > $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config job.yaml
