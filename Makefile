# ==============================================================================
# Makefile: egress dispatcher build, checks and models
# ==============================================================================

include flow/flow.mk
include murphi/Makefile

SIGNOFF_RUN := signoff run -j 8
LEVELS      := egress_partition egress_dispatcher

.PHONY: ci ci-function ci-flow ci-early bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: ci-function ci-flow ci-early check-floorplan check-floorplan-bad

# Bench, design and lock at both levels; mutants join once the bench passes
ci-function:
	$(SIGNOFF_RUN) signoff/egress_dispatcher.toml --only lock,design,bench --out build/signoff/ci_function_top
	$(SIGNOFF_RUN) signoff/egress_partition.toml --only lock,design,bench --out build/signoff/ci_function_partition

ci-flow: place-partition

# Constraints on the placed partition and on the top's netlist
ci-early: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb $(BUILD_DIR)/$(TOP)/1_synth.v
	$(SIGNOFF_RUN) signoff/egress_partition.toml --early $(BUILD_DIR)/$(PARTITION)/3_2_place.odb
	$(SIGNOFF_RUN) signoff/egress_dispatcher.toml --early $(BUILD_DIR)/$(TOP)/1_synth.v

# ------------------------------------------------------------------------------
# Working targets
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF_RUN) signoff/egress_dispatcher.toml --only design,bench --out build/signoff/bench
