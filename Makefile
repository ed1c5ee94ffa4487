# ==============================================================================
# Makefile : build of the tone mapper
# ==============================================================================

include tools/flow.mk
include tools/equivalence.mk
include model/model.mk
include tools/flow_route.mk
include tb/bench.mk
include tools/sim.mk
include tools/reports.mk
include scripts/reports.mk
include tools/views.mk
include scripts/views.mk

# ECO revision sources and layout
ECO_DIR     = build/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
include tools/eco.mk

FUNC_SDC  ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR  = build/synth
PLACE_DIR  = build/place
CTS_DIR    = build/cts
ROUTE_DIR  = build/route
FINAL_DIR  = build/final
CLEAN_DIRS = $(SYNTH_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR)

FLOW_FILES = flow/settings.tcl flow/setup.tcl flow/eco_headroom.tcl $(FUNC_SDC)

.PHONY: synth floorplan place picture clean FORCE
.DELETE_ON_ERROR:

synth:     $(SYNTH_DIR)/tmap.v
floorplan: $(PLACE_DIR)/2_spares.odb
place:     $(PLACE_DIR)/3_place.odb
picture:   doc/layout.png doc/congestion.png

# ==============================================================================
# Content hashes
# ==============================================================================

# A stage's hash file is rewritten only when the hash of its inputs and
# command changes, so a stage reruns on changed content, never on dates.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ==============================================================================
# Stages
# ==============================================================================

$(SYNTH_DIR)/synth.sha: FORCE
	$(call hash_inputs,$(SYNTH_RUN),$(RTL_FILES) $(FUNC_SDC) flow/settings.tcl $(SYNTH_TOOL_FILES))

$(SYNTH_DIR)/tmap.v: $(SYNTH_DIR)/synth.sha
	$(SYNTH_RUN)

$(PLACE_DIR)/floorplan.sha: $(SYNTH_DIR)/tmap.v FORCE
	$(call hash_inputs,$(call layout_run,flow/floorplan.tcl,,$(PLACE_DIR)/1_floorplan.odb),\
	  $< $(FLOW_FILES) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl $(LAYOUT_TOOL_FILES))

$(PLACE_DIR)/1_floorplan.odb: $(PLACE_DIR)/floorplan.sha
	$(call layout_run,flow/floorplan.tcl,,$@)

$(PLACE_DIR)/scan.sha: $(PLACE_DIR)/1_floorplan.odb FORCE
	$(call hash_inputs,$(call layout_run,flow/scan_swap.tcl,$<,$(PLACE_DIR)/2_scan.odb),\
	  $< $(FLOW_FILES) flow/scan_swap.tcl $(LAYOUT_TOOL_FILES))

$(PLACE_DIR)/2_scan.odb: $(PLACE_DIR)/scan.sha
	$(call layout_run,flow/scan_swap.tcl,$(PLACE_DIR)/1_floorplan.odb,$@)

$(PLACE_DIR)/spares.sha: $(PLACE_DIR)/2_scan.odb FORCE
	$(call hash_inputs,$(call layout_run,flow/spares.tcl,$<,$(PLACE_DIR)/2_spares.odb),\
	  $< $(FLOW_FILES) flow/spares.tcl $(LAYOUT_TOOL_FILES))

$(PLACE_DIR)/2_spares.odb: $(PLACE_DIR)/spares.sha
	$(call layout_run,flow/spares.tcl,$(PLACE_DIR)/2_scan.odb,$@)

$(PLACE_DIR)/place.sha: $(PLACE_DIR)/2_spares.odb FORCE
	$(call hash_inputs,$(call layout_run,flow/place.tcl,$<,$(PLACE_DIR)/3_place.odb),\
	  $< $(FLOW_FILES) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_TOOL_FILES))

$(PLACE_DIR)/3_place.odb: $(PLACE_DIR)/place.sha
	$(call layout_run,flow/place.tcl,$(PLACE_DIR)/2_spares.odb,$@)

$(PLACE_DIR)/picture.sha: $(PLACE_DIR)/3_place.odb FORCE
	$(call hash_inputs,$(call picture_run,$(PLACE_DIR)/3_place.def,doc/layout.png,$(PLACE_DIR)/picture.log),\
	  $(PLACE_DIR)/3_place.def flow/settings.tcl flow/picture.tcl)

doc/layout.png: $(PLACE_DIR)/picture.sha
	$(call picture_run,$(PLACE_DIR)/3_place.def,$@,$(PLACE_DIR)/picture.log)

# The congestion map routes the final netlist globally again in the open
# tools, which read the DEF only.
$(FINAL_DIR)/congestion.sha: $(FINAL_DIR)/6_final.odb FORCE
	$(call hash_inputs,$(call picture_run,$(FINAL_DIR)/6_final.def,doc/congestion.png,$(FINAL_DIR)/congestion.log,flow/congestion.tcl),\
	  $(FINAL_DIR)/6_final.def flow/settings.tcl flow/congestion.tcl)

doc/congestion.png: $(FINAL_DIR)/congestion.sha
	$(call picture_run,$(FINAL_DIR)/6_final.def,$@,$(FINAL_DIR)/congestion.log,flow/congestion.tcl)

# ==============================================================================
# Clock tree, routing and GDS
# ==============================================================================


LATE_FLOW_FILES = $(FLOW_FILES) flow/corners.tcl $(ROUTE_TOOL_FILES)

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
VT_TAGS   = L SL R
GDS_ARGS  = --tech $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach tag,$(VT_TAGS),--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef \
                                     --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
            --lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef --empty fakeram7_256x256

# $(call gds_run,DEF,GDS,LOG)
gds_run = $(PYTHON_EXE) flow/gds.py --def $(1) $(GDS_ARGS) --out $(2) > $(3) 2>&1 \
          || { tail -20 $(3); exit 1; }

.PHONY: cts route final gds

cts:   $(CTS_DIR)/4_cts.odb
route: $(ROUTE_DIR)/5_route.odb
final: $(FINAL_DIR)/6_final.odb
gds:   $(FINAL_DIR)/6_final.gds

$(CTS_DIR)/cts.sha: $(PLACE_DIR)/3_place.odb FORCE
	$(call hash_inputs,$(call late_layout_run,flow/cts.tcl,$<,$(CTS_DIR)/4_cts.odb),\
	  $< $(LATE_FLOW_FILES) flow/cts.tcl)

$(CTS_DIR)/4_cts.odb: $(CTS_DIR)/cts.sha
	$(call late_layout_run,flow/cts.tcl,$(PLACE_DIR)/3_place.odb,$@)

$(ROUTE_DIR)/route.sha: $(CTS_DIR)/4_cts.odb FORCE
	$(call hash_inputs,$(call late_layout_run,flow/route.tcl,$<,$(ROUTE_DIR)/5_route.odb),\
	  $< $(LATE_FLOW_FILES) flow/route.tcl)

$(ROUTE_DIR)/5_route.odb: $(ROUTE_DIR)/route.sha
	$(call late_layout_run,flow/route.tcl,$(CTS_DIR)/4_cts.odb,$@)

$(FINAL_DIR)/final.sha: $(ROUTE_DIR)/5_route.odb FORCE
	$(call hash_inputs,$(call late_layout_run,flow/final.tcl,$<,$(FINAL_DIR)/6_final.odb),\
	  $< $(LATE_FLOW_FILES) flow/final.tcl)

$(FINAL_DIR)/6_final.odb: $(FINAL_DIR)/final.sha
	$(call late_layout_run,flow/final.tcl,$(ROUTE_DIR)/5_route.odb,$@)

$(FINAL_DIR)/gds.sha: $(FINAL_DIR)/6_final.odb FORCE
	$(call hash_inputs,$(call gds_run,$(FINAL_DIR)/6_final.def,$(FINAL_DIR)/6_final.gds,$(FINAL_DIR)/gds.log),\
	  $(FINAL_DIR)/6_final.def flow/gds.py)

$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/gds.sha
	$(call gds_run,$(FINAL_DIR)/6_final.def,$@,$(FINAL_DIR)/gds.log)

# ==============================================================================
# Checks
# ==============================================================================

SIGNOFF_CONFIG = signoff/tmap.toml

.PHONY: check-floorplan check-floorplan-selftest reset-sim scan-shift bench-netlist bench-netlist-selftest signoff-function signoff-eco-function signoff-early \
        signoff-layout ci signoff signoff-record

check-floorplan: $(PLACE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(PLACE_DIR)/3_place.def --settings flow/settings.tcl

# Control outputs known after reset, from X and from two random starts.
RESET_SIM_DIR   ?= build/reset_sim
RESET_SIM_SEEDS ?= 1 2

reset_sim_verdict = if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(1))" = "RESET PASS" ]; then echo "pass  $(2)"; \
                    else echo "FAIL  $(2)  (see $(1))"; status=1; fi

reset-sim:
	@test -n '$(value random_start_run)' || { echo 'the simulator commands are not defined'; exit 1; }
	@mkdir -p $(RESET_SIM_DIR)
	@printf '%s\n' $(RTL_FILES) $(bench_cells) tb/tmap_reset_tb.sv > $(RESET_SIM_DIR)/files.f
	@status=0; \
	$(call four_state_run,$(RESET_SIM_DIR)/files.f,tmap_reset_tb,1,,$(RESET_SIM_DIR)/four_state.log); \
	$(call reset_sim_verdict,$(RESET_SIM_DIR)/four_state.log,four-state start); \
	for seed in $(RESET_SIM_SEEDS); do \
	  $(call random_start_run,$(RESET_SIM_DIR)/files.f,tmap_reset_tb,$$seed,tmap,,$(RESET_SIM_DIR)/random_$$seed.log); \
	  $(call reset_sim_verdict,$(RESET_SIM_DIR)/random_$$seed.log,random start $$seed); \
	done; \
	exit $$status

# Shifts a pattern through every chain of the routed netlist.
SCAN_NETLIST ?= $(FINAL_DIR)/6_final.v
SCAN_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt
SCAN_DIR     ?= build/scan_shift

scan-shift: $(FINAL_DIR)/6_final.odb
	SCAN_SIM='$(call netlist_run,"$$1",scan_shift_tb,1,$$3,"$$2")' SCAN_SHIFT_DIR=$(SCAN_DIR) \
	  bash tests/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# The functional bench on the routed netlist, at zero delay from X. The
# selftest turns one output buffer into an inverter, and the workload run
# must then fail on the beats that it checks.
NETLIST_BENCH_NETLIST ?= $(FINAL_DIR)/6_final.v
NETLIST_BENCH_SOURCE  ?= .
NETLIST_BENCH_DIR     ?= build/netlist_bench
netlist_bench_sim      = NETLIST_BENCH_SIM='$(call netlist_run,"$$1",tmap_tb,"$$3",$$4,"$$2")'

bench-netlist: $(FINAL_DIR)/6_final.odb
	$(netlist_bench_sim) NETLIST_BENCH_DIR=$(NETLIST_BENCH_DIR) \
	  bash tests/netlist_bench.sh $(NETLIST_BENCH_NETLIST) $(NETLIST_BENCH_SOURCE)

bench-netlist-selftest: $(FINAL_DIR)/6_final.odb
	@$(netlist_bench_sim) NETLIST_BENCH_DIR=$(NETLIST_BENCH_DIR)_selftest NETLIST_BENCH_BREAK=1 \
	  bash tests/netlist_bench.sh $(FINAL_DIR)/6_final.v . test=workload > $(NETLIST_BENCH_DIR)_selftest.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q 'beats differ from the model' $(NETLIST_BENCH_DIR)_selftest/test=workload.log; then \
	    echo "pass  inverted output buffer: the workload run fails"; \
	  else echo "FAIL  inverted output buffer: exit $$code (see $(NETLIST_BENCH_DIR)_selftest.log)"; exit 1; fi

# The check must refuse a DEF that it cannot read.
# The check must fail on a cut DEF, and on a copy of the placed DEF with two
# tone bits crossed.
PIN_ORDER_SELFTEST_DEF = $(PLACE_DIR)/pin_order_selftest.def

check-floorplan-selftest: $(PLACE_DIR)/3_place.odb
	python3 scripts/check_floorplan.py tests/cases/floorplan_truncated.def --settings flow/settings.tcl; \
	  test $$? -eq 2
	@cp $(PLACE_DIR)/3_place.def $(PIN_ORDER_SELFTEST_DEF)
	@python3 tests/faults/damage_layout.py swap-pins --def $(PIN_ORDER_SELFTEST_DEF) --pins 'm_axis_tdata[3]' 'm_axis_tdata[4]'
	@python3 scripts/check_floorplan.py $(PIN_ORDER_SELFTEST_DEF) --settings flow/settings.tcl \
	  > $(PIN_ORDER_SELFTEST_DEF:.def=.log); \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q '^FAIL  pin_order ' $(PIN_ORDER_SELFTEST_DEF:.def=.log); then \
	    echo "pass  two tone bits crossed: the floorplan check fails"; \
	  else echo "FAIL  two tone bits crossed: exit $$code (see $(PIN_ORDER_SELFTEST_DEF:.def=.log))"; exit 1; fi

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: $(PLACE_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/3_place.def --out build/signoff/early

# Each equivalence job waits for the netlist that it proves.
equiv-synth: $(SYNTH_DIR)/tmap.v
equiv-place: $(PLACE_DIR)/3_place.odb
equiv-route: $(FINAL_DIR)/6_final.odb

# Constraints, macros, supplies, routing and slack of the routed design. Any
# miss that signoff/pending does not list fails it. Each group is a sign-off
# run of its own with its own folder, so that they run side by side. As one
# run they took 1,911 s, the constraint checks ending last.
.PHONY: signoff-layout-slack signoff-layout-constraints signoff-layout-macros signoff-routing

signoff-layout: signoff-layout-slack signoff-layout-constraints signoff-layout-macros signoff-routing

# These checks read the routed DEF, so they start before the GDS is written.
signoff-layout-slack: $(FINAL_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only slack --out build/signoff/layout_slack

signoff-layout-constraints: $(FINAL_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only constrained,sdc,exceptions --out build/signoff/layout_constraints

signoff-layout-macros: $(FINAL_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only macros,grid --out build/signoff/layout_macros

signoff-routing: $(FINAL_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) --only routing --out build/signoff/routing

# The ECO revision's design file and bench.
signoff-eco-function: $(ECO_DIR)/design.json
	signoff run signoff/tmap_eco.toml --only design,bench --out build/signoff/eco_function

# Everything that a landing must pass, at full size: both revisions' sources,
# the base flow through GDS, the ECO stage on its routed database, and the
# proofs of both routed netlists. The layout checks are named first, so that
# they take the first free jobs once the design is routed, since they take
# the longest.
ci: signoff-function signoff-layout-slack signoff-layout-constraints signoff-layout-macros signoff-routing gds check-floorplan check-floorplan-selftest \
    reports-selftest views-selftest reset-sim bench-four-state signoff-early equiv-route scan-shift \
    bench-netlist bench-netlist-selftest signoff-eco-function eco-gds equiv-eco check-power-grid \
    check-power-grid-selftest

# The ECO revision's supply wiring against the base's, wire by wire and via by
# via. The selftest moves one M8 strap of the base by 1 um in a copy, and the
# check must then fail on it.
POWER_GRID_SELFTEST_DEF = build/eco/power_grid_selftest.def

.PHONY: check-power-grid check-power-grid-selftest

check-power-grid: $(FINAL_DIR)/6_final.odb $(ECO_FINAL_DIR)/6_final.odb
	python3 scripts/check_power_grid.py $(FINAL_DIR)/6_final.def $(ECO_FINAL_DIR)/6_final.def

check-power-grid-selftest: $(FINAL_DIR)/6_final.odb
	@mkdir -p $(dir $(POWER_GRID_SELFTEST_DEF))
	@awk '!moved && $$1 == "NEW" && $$2 == "M8" && $$6 == "STRIPE" && NF == 14 { $$9 += 1000; $$13 += 1000; moved = 1 } \
	  { print } END { exit !moved }' $(FINAL_DIR)/6_final.def > $(POWER_GRID_SELFTEST_DEF)
	@python3 scripts/check_power_grid.py $(FINAL_DIR)/6_final.def $(POWER_GRID_SELFTEST_DEF) \
	  > $(POWER_GRID_SELFTEST_DEF:.def=.log); \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q '^FAIL  V[DS][DS]: 1 shapes of the start missing, 1 shapes added' $(POWER_GRID_SELFTEST_DEF:.def=.log); then \
	    echo "pass  one M8 strap moved: the supply check fails"; \
	  else echo "FAIL  one M8 strap moved: exit $$code (see $(POWER_GRID_SELFTEST_DEF:.def=.log))"; exit 1; fi

# ==============================================================================
# Sign-off
# ==============================================================================

# Every stage of both revisions is rebuilt from the committed files, the
# project's own checks run on both, and then the whole sign-off run of each
# revision. Both runs go ahead even when the first fails, and the target
# fails unless both give SIGNOFF PASS. Each run's verdict is its last line.
SIGNOFF_DIR     = build/signoff/tmap
SIGNOFF_ECO_DIR = build/signoff/tmap-eco
SIGNOFF_FLAGS  ?=

OWN_CHECKS     = gds check-floorplan reset-sim scan-shift latency bench-four-state bench-netlist reports-built \
                 equiv-route views-base
OWN_ECO_CHECKS = eco-gds equiv-eco eco-own-checks check-power-grid views-eco eco-bench-base-no-pause

.PHONY: eco-own-checks

# The project's own checks on the ECO revision: its RTL in the reset
# simulation, the latency bench and the four-state bench runs, its routed
# netlist and chains in the scan shift and the netlist bench runs, and its
# routed layout in the floorplan check and the reports.
eco-own-checks: $(ECO_DIR)/design.json $(ECO_FINAL_DIR)/6_final.odb
	$(MAKE) reset-sim RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')" \
	  RESET_SIM_DIR=$(ECO_DIR)/reset_sim
	$(MAKE) -o $(FINAL_DIR)/6_final.odb scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/6_final.v \
	  SCAN_CHAINS=$(ECO_FINAL_DIR)/scan_chains.txt SCAN_DIR=$(ECO_DIR)/scan_shift
	python3 scripts/check_floorplan.py $(ECO_FINAL_DIR)/6_final.def --settings flow/settings.tcl
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk latency BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk -f $(CURDIR)/tools/sim.mk bench-four-state \
	  BENCH_DIR=$(CURDIR)/$(ECO_DIR)/bench_four_state
	$(MAKE) -o $(FINAL_DIR)/6_final.odb bench-netlist NETLIST_BENCH_NETLIST=$(ECO_FINAL_DIR)/6_final.v \
	  NETLIST_BENCH_SOURCE=$(ECO_SRC) NETLIST_BENCH_DIR=$(ECO_DIR)/netlist_bench
	$(MAKE) reports REPORT_FINAL_DIR=$(ECO_FINAL_DIR) REPORT_DIR=$(ECO_DIR)/reports \
	  LATENCY_LOGS="$(ECO_DIR)/bench/latency_2/run.log $(ECO_DIR)/bench/latency_4/run.log"

# $(call signoff_one,CONFIG,FLAGS,OUT) keeps the run's exit code beside its log.
signoff_one = { signoff run $(1) $(2) --out $(3); echo $$? > $(3).status; } 2>&1 | tee $(3).log

# $(call signoff_both,FLAGS)
define signoff_both
	@mkdir -p $(dir $(SIGNOFF_DIR))
	@$(call signoff_one,$(SIGNOFF_CONFIG),$(1),$(SIGNOFF_DIR))
	@$(call signoff_one,signoff/tmap_eco.toml,$(1),$(SIGNOFF_ECO_DIR))
	@echo "base: $$(tail -n 1 $(SIGNOFF_DIR).log)"
	@echo "eco:  $$(tail -n 1 $(SIGNOFF_ECO_DIR).log)"
	@test "$$(cat $(SIGNOFF_DIR).status)" = 0 && test "$$(cat $(SIGNOFF_ECO_DIR).status)" = 0
endef

signoff: $(OWN_CHECKS) $(OWN_ECO_CHECKS)
	$(call signoff_both,$(SIGNOFF_FLAGS))

# The same runs, renewing runs/signoff.csv. CI cannot record.
signoff-record: $(OWN_CHECKS) $(OWN_ECO_CHECKS)
	$(call signoff_both,--record $(SIGNOFF_FLAGS))

# ==============================================================================
# ECO revision sources
# ==============================================================================

# The ECO revision is the base RTL and bench with the patches in eco/ applied
# in name order to a copy. Its design file names the copy's sources.

.PHONY: eco-source

eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.v) design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# ==============================================================================
# ECO revision bench
# ==============================================================================

ECO_BENCH_DIR = $(ECO_DIR)/bench
NO_PAUSE_DIR  = $(ECO_DIR)/base_no_pause

.PHONY: eco-bench eco-bench-base-no-pause

# Every run of the bench on the ECO revision, built in the source copy.
eco-bench: $(ECO_DIR)/design.json
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(ECO_BENCH_DIR)

# The no-pause run on the base RTL, with the bench patch alone and the model
# built for the base grant rule. The base rule gives no bound, so the run
# reports the longest refused run and the symbol time, and fails only when it
# cannot be built, misses a beat or prints no figure.
eco-bench-base-no-pause: eco/bench.patch $(RTL_FILES) $(wildcard tb/*.sv tb/*.v) design.json
	rm -rf $(NO_PAUSE_DIR)/src
	mkdir -p $(NO_PAUSE_DIR)/src
	cp -r rtl tb design.json $(NO_PAUSE_DIR)/src/
	patch -p1 --quiet --no-backup-if-mismatch -d $(NO_PAUSE_DIR)/src < eco/bench.patch
	$(MAKE) -C $(NO_PAUSE_DIR)/src -f tb/bench.mk $(CURDIR)/$(NO_PAUSE_DIR)/verilator/Vtmap_tb \
	  BENCH_DIR=$(CURDIR)/$(NO_PAUSE_DIR) 'bench_verilator=$(bench_verilator) +define+TMAP_BASE_REVISION'
	$(NO_PAUSE_DIR)/verilator/Vtmap_tb +test=no_pause +period_ns=$(BENCH_PERIOD) +verilator+seed+1 \
	  +verilator+quiet > $(NO_PAUSE_DIR)/no_pause.log 2>&1; \
	grep '^FIGURE' $(NO_PAUSE_DIR)/no_pause.log; \
	grep -q '^FIGURE write_refused_cycles' $(NO_PAUSE_DIR)/no_pause.log \
	  && grep -q '^FIGURE symbol_cycles' $(NO_PAUSE_DIR)/no_pause.log \
	  && grep -qx 'BENCH PASS' $(NO_PAUSE_DIR)/no_pause.log

# ==============================================================================
# BCC tone count
# ==============================================================================

# The bench's sizes run with tests/formal/bcc_count.sv bound into the parser:
# for every pair of RU size and MCS that BCC allows, the transpose sends
# exactly the user's tones. tests/formal/credit_parser.sby takes this as a
# premise. The self-test runs the same on a copy of the RTL whose transpose
# completes one tone too few in each full row, and must fail.
BCC_COUNT_DIR   ?= build/bcc_count
bcc_count_files  = tb/tmap_model_pkg.sv tb/tmap_tb.sv tb/tmap_copy_hold.sv $(CURDIR)/tests/formal/bcc_count.sv

# $(call bcc_count_run,SOURCE,DIR)
define bcc_count_run
	$(MAKE) -C $(1) -f tb/bench.mk $(CURDIR)/$(2)/verilator/Vtmap_tb BENCH_DIR=$(CURDIR)/$(2) \
	  'bench_files=$(bcc_count_files)'
	$(2)/verilator/Vtmap_tb +test=sizes +period_ns=$(BENCH_PERIOD) +verilator+seed+1 \
	  +verilator+quiet > $(2)/sizes.log 2>&1; \
	grep '^BCC COUNT' $(2)/sizes.log | tail -n 3; \
	grep -qx 'BCC COUNT PASS' $(2)/sizes.log && grep -qx 'BENCH PASS' $(2)/sizes.log
endef

.PHONY: bcc-count bcc-count-selftest

bcc-count: $(RTL_FILES) $(wildcard tb/*.sv tb/*.v) tests/formal/bcc_count.sv design.json
	$(call bcc_count_run,.,$(BCC_COUNT_DIR))

bcc-count-selftest: $(RTL_FILES) $(wildcard tb/*.sv tb/*.v) tests/formal/bcc_count.sv design.json
	rm -rf $(BCC_COUNT_DIR)_selftest/src
	mkdir -p $(BCC_COUNT_DIR)_selftest/src
	cp -r rtl tb design.json $(BCC_COUNT_DIR)_selftest/src/
	sed -i 's/^      completed = block;$$/      completed = block - 3'"'"'d1;/' $(BCC_COUNT_DIR)_selftest/src/rtl/tmap_parser_bcc.sv
	grep -q "completed = block - 3'd1;" $(BCC_COUNT_DIR)_selftest/src/rtl/tmap_parser_bcc.sv
	@if $(MAKE) --no-print-directory bcc-count-run-selftest > $(BCC_COUNT_DIR)_selftest.log 2>&1; then \
	  echo "FAIL  short transpose passed the count (see $(BCC_COUNT_DIR)_selftest.log)"; exit 1; \
	elif grep -q '^BCC COUNT ERROR' $(BCC_COUNT_DIR)_selftest/sizes.log; then \
	  echo "pass  short transpose fails the count"; \
	else echo "FAIL  the count did not run on the short transpose (see $(BCC_COUNT_DIR)_selftest.log)"; exit 1; fi

.PHONY: bcc-count-run-selftest
bcc-count-run-selftest:
	$(call bcc_count_run,$(BCC_COUNT_DIR)_selftest/src,$(BCC_COUNT_DIR)_selftest)

# ==============================================================================
# Cleaning
# ==============================================================================

# Later stages add their folders to CLEAN_DIRS; clean-NAME empties build/NAME.
clean:
	rm -rf $(CLEAN_DIRS)

clean-%:
	rm -rf build/$*

FORCE:
