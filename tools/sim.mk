# ==============================================================================
# sim.mk : simulator command lines
# ==============================================================================

SIM_TOOL_FILES = tools/sim.mk
SIM_THREADS   ?= 4

# ==============================================================================
# RTL runs
# ==============================================================================

# Every register and memory starts at X unless the two-state runs say otherwise.

# $(call four_state_run,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
four_state_run = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4) > $(5) 2>&1

# $(call random_start_run,FILE_LIST,TOP,SEED,MODULE,PLUSARGS,LOG)
random_start_run = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
                   --two-state=random:$(3) --two-state-module $(4) $(5) > $(6) 2>&1

# ==============================================================================
# Netlist runs
# ==============================================================================

# The kit's cell models are read with their specify blocks off, so the netlist
# runs with zero delay from X.

# $(call netlist_run,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
netlist_run = poppy sim -nospecify -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) $(4) > $(5) 2>&1
