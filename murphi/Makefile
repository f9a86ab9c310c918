# ============================================================================
# Makefile: Murphi protocol models, run outside CI
# ============================================================================

MODEL_SOURCE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := $(abspath $(MODEL_SOURCE)/../build/model)
RUMUR         ?= rumur
MODEL_THREADS ?= 4
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-checks model-variants

model: model-checks model-variants

# ============================================================================
# Recipes
# ============================================================================

# Design model: must report no error and no deadlock.
define model_check
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_SOURCE)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { grep -A4 'error trace for' $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -n 1
endef

# Variant with one rule removed: must fail with the named error. Variants run on
# one thread so that the reported trace is the same from run to run.
define model_variant
	mkdir -p $(MODEL_BUILD)
	sed $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads 1 --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_BUILD)/$(1).log
	@echo "$(1): counterexample as expected ($(4))"
endef

# ============================================================================
# Design models
# ============================================================================

model-checks:
	$(call model_check,preemption)
	$(call model_check,regulator)

# ============================================================================
# Counterexamples
# ============================================================================

PREEMPTION_VARIANT = -e 's/^  VARIANT         : 0;/  VARIANT         : $(1);/'
REGULATOR_VARIANT  = -e 's/^  VARIANT    : 0;/  VARIANT    : $(1);/'
REGULATOR_SPACING  = -e 's/^  SPACING    : 16;/  SPACING    : $(1);/'
REGULATOR_ONE      = -e 's/^  QUEUE_B    : 1;/  QUEUE_B    : 0;/'
REGULATOR_QUIET    = -e 's/^  QUIET      : false;/  QUIET      : true;/'
REGULATOR_ALONE    = -e 's/^  ALONE      : false;/  ALONE      : true;/'
REGULATOR_NO_BAG   = -e 's/^  BAG_WRITES : true;/  BAG_WRITES : false;/'
REGULATOR_NO_SCRUB = -e 's/^  SCRUBS     : true;/  SCRUBS     : false;/'
REGULATOR_IDLE     = -e 's/^  MODULUS    : 16;/  MODULUS    : 8;/' -e 's/^  OFFSET     : 14;/  OFFSET     : 6;/' \
                     -e 's/^  TIME_MAX   : 4;/  TIME_MAX   : 8;/'

model-variants:
	$(call model_variant,preemption_start_anyway,preemption,$(call PREEMPTION_VARIANT,1),TT frame start blocked by a preemptable fragment)
	$(call model_variant,preemption_late_cut,preemption,$(call PREEMPTION_VARIANT,2),TT frame starts inside the interframe gap)
	$(call model_variant,preemption_unchecked_resume,preemption,$(call PREEMPTION_VARIANT,3),TT frame start blocked by a preemptable fragment)
	$(call model_variant,preemption_remainder_in_words,preemption,$(call PREEMPTION_VARIANT,4),final fragment under 60 octets)
	$(call model_variant,preemption_mode_not_latched,preemption,$(call PREEMPTION_VARIANT,5),express RC frame out of order)
	$(call model_variant,regulator_no_stall,regulator,$(call REGULATOR_VARIANT,1) $(REGULATOR_ONE),write-back clears the fresh bit)
	$(call model_variant,regulator_strict_interval,regulator,$(call REGULATOR_VARIANT,3) $(REGULATOR_ONE) $(REGULATOR_ALONE) $(REGULATOR_NO_SCRUB),frame dispatched less than one bag)
	$(call model_variant,regulator_no_enqueue_bound,regulator,$(call REGULATOR_VARIANT,4) $(REGULATOR_ONE) $(REGULATOR_QUIET) $(REGULATOR_ALONE),frame dispatched less than one bag)
	$(call model_variant,regulator_no_successor_update,regulator,$(call REGULATOR_VARIANT,5) $(REGULATOR_ONE) $(REGULATOR_QUIET) $(REGULATOR_ALONE),frame dispatched less than one bag)
	$(call model_variant,regulator_scrub_sets_fresh,regulator,$(call REGULATOR_VARIANT,6) $(REGULATOR_ONE) $(REGULATOR_ALONE) $(REGULATOR_NO_BAG),frame dispatched less than one bag)
	$(call model_variant,regulator_write_in_order,regulator,$(call REGULATOR_VARIANT,8) $(REGULATOR_QUIET) $(REGULATOR_ALONE),departure write moves the last time back)
	$(call model_variant,regulator_pick_ends_bound,regulator,$(call REGULATOR_VARIANT,9) $(REGULATOR_QUIET) $(REGULATOR_ALONE),frame dispatched less than one bag)
	$(call model_variant,regulator_bound_outlives_enqueue,regulator,$(call REGULATOR_VARIANT,10) $(REGULATOR_QUIET) $(REGULATOR_ALONE),frame takes a bound that is not its predecessor)
	$(call model_variant,regulator_spacing_1,regulator,$(call REGULATOR_SPACING,1) $(REGULATOR_ONE),read returns a stale)
	$(call model_variant,regulator_spacing_3,regulator,$(call REGULATOR_SPACING,3) $(REGULATOR_ONE),read and write-back on the single port)
	$(call model_variant,regulator_idle_wrap,regulator,$(REGULATOR_IDLE) $(REGULATOR_ONE) $(REGULATOR_QUIET) $(REGULATOR_ALONE),departure compare differs from true time)
	$(call model_variant,regulator_write_max_12,regulator,-e 's/^  WRITE_MAX  : 13;/  WRITE_MAX  : 12;/' $(REGULATOR_NO_BAG) $(REGULATOR_NO_SCRUB),departure write waits too long)
