# ============================================================================
# model.mk
# Build and run the protocol models
# ============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CC    ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT ?= 300

RUMUR        := rumur --threads 4

.PHONY: model model-ownership model-grant
.SECONDARY:

model: model-ownership model-grant
	@echo "model: every run gave its expected result"

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/ownership.m: $(MODEL_DIR)/ownership.m
	@mkdir -p $(@D)
	cp $< $@

# Strobes stay matched to their symbols only if each dropped strobe consumes
# one. With only the first drop of a hold remembered, a later strobe reads an
# earlier symbol.
$(MODEL_BUILD)/ownership_one_drop.m: $(MODEL_DIR)/ownership.m
	@mkdir -p $(@D)
	sed -e 's/^  DROPALL : true; /  DROPALL : false;/' $< > $@

$(MODEL_BUILD)/grant_base.m: $(MODEL_DIR)/grant.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/grant_base_starve.m: $(MODEL_DIR)/grant.m
	@mkdir -p $(@D)
	sed -e 's/^  WRITEBOUND : false;/  WRITEBOUND : true;/' $< > $@

$(MODEL_BUILD)/grant_eco.m: $(MODEL_DIR)/grant.m
	@mkdir -p $(@D)
	sed -e 's/^  ECO        : false;/  ECO        : true;/' \
	    -e 's/^  WRITEBOUND : false;/  WRITEBOUND : true;/' $< > $@

# The bound of three refused cycles is tight: at two the model finds a word
# that waits longer.
$(MODEL_BUILD)/grant_eco_wait2.m: $(MODEL_DIR)/grant.m
	@mkdir -p $(@D)
	sed -e 's/^  ECO        : false;/  ECO        : true;/' \
	    -e 's/^  WRITEBOUND : false;/  WRITEBOUND : true;/' \
	    -e 's/^  WAITMAX    : 3;/  WAITMAX    : 2;/' $< > $@

# A force that the hub takes per bank must come from its registered flags.
$(MODEL_BUILD)/grant_eco_unregistered.m: $(MODEL_DIR)/grant.m
	@mkdir -p $(@D)
	sed -e 's/^  ECO        : false;/  ECO        : true;/' \
	    -e 's/^  WRITEBOUND : false;/  WRITEBOUND : true;/' \
	    -e 's/^  FORCEALL   : true;/  FORCEALL   : false;/' \
	    -e 's/^  FORCEREG   : true;/  FORCEREG   : false;/' $< > $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $< --output $@

$(MODEL_BUILD)/%.exe: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A clean run must end with exit 0 and "No error found".
define clean_run
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1).exe > $(MODEL_BUILD)/$(1).log 2>&1 || \
	  { tail -40 $(MODEL_BUILD)/$(1).log; echo "model: $(1) FAILED"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log || \
	  { echo "model: $(1) gave no verdict"; exit 1; }
	@grep -E "states, .* rules fired" $(MODEL_BUILD)/$(1).log | sed 's/^\s*/model: $(1): /'
endef

# A known counterexample must be found, and it must be the expected one.
define expect_error
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1).exe > $(MODEL_BUILD)/$(1).log 2>&1; \
	  test $$? -eq 1 || { echo "model: $(1) did not report its counterexample"; exit 1; }
	grep -q "$(2)" $(MODEL_BUILD)/$(1).log || \
	  { tail -40 $(MODEL_BUILD)/$(1).log; echo "model: $(1) failed for another reason"; exit 1; }
	@echo "model: $(1): expected counterexample \"$(2)\" found"
endef

model-ownership: $(MODEL_BUILD)/ownership.exe $(MODEL_BUILD)/ownership_one_drop.exe
	$(call clean_run,ownership)
	$(call expect_error,ownership_one_drop,lanes read another symbol's word)

model-grant: $(MODEL_BUILD)/grant_base.exe $(MODEL_BUILD)/grant_eco.exe \
             $(MODEL_BUILD)/grant_base_starve.exe $(MODEL_BUILD)/grant_eco_unregistered.exe \
             $(MODEL_BUILD)/grant_eco_wait2.exe
	$(call clean_run,grant_base)
	$(call clean_run,grant_eco)
	$(call expect_error,grant_base_starve,full word starves)
	$(call expect_error,grant_eco_unregistered,hub takes a read that its bank did not grant)
	$(call expect_error,grant_eco_wait2,full word starves)
