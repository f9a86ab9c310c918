# ==============================================================================
# Makefile: egress dispatcher build, checks and models
# ==============================================================================

include flow/flow.mk
include murphi/Makefile

SIGNOFF_RUN := signoff run -j 5
LEVELS      := egress_partition egress_dispatcher

.PHONY: ci ci-function ci-function-top ci-function-partition ci-flow ci-early bench pictures scan-sim xcheck-netlist

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: ci-function ci-flow ci-early check-floorplan check-floorplan-bad

# Lock, design, bench, coverage and mutants at both levels
ci-function: ci-function-top ci-function-partition

ci-function-top:
	$(SIGNOFF_RUN) signoff/egress_dispatcher.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_top

ci-function-partition:
	$(SIGNOFF_RUN) signoff/egress_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_partition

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

# ------------------------------------------------------------------------------
# Scan shift and four-state checks on netlists
# ------------------------------------------------------------------------------

# Both read the databases of one stage as they stand, and a missing one fails
STAGE        ?= 6_final
PARTITION_DB := $(BUILD_DIR)/$(PARTITION)/$(STAGE).odb
TOP_DB       := $(BUILD_DIR)/$(TOP)/$(STAGE).odb

scan-sim:
	scripts/scan_shift.sh $(PARTITION_DB)
	scripts/scan_shift.sh $(TOP_DB) $(PARTITION_DB)
	scripts/scan_shift.sh --expect-fail tests/cases/scan_cut_link.json $(PARTITION_DB)

xcheck-netlist:
	tests/xcheck.sh $(PARTITION_DB)
	tests/xcheck.sh $(TOP_DB) $(PARTITION_DB)
	tests/xcheck.sh --expect-fail tests/cases/xcheck_reset_unknown.json $(PARTITION_DB)

# ------------------------------------------------------------------------------
# Layout picture of the README
# ------------------------------------------------------------------------------

pictures: doc/images/egress_partition_placed.png

doc/images/egress_partition_placed.png: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb $(FLOW_DIR)/image.py
	mkdir -p doc/images
	$(KLAYOUT) -r $(FLOW_DIR)/image.py -rd def_file=$(BUILD_DIR)/$(PARTITION)/3_2_place.def -rd png=$@ \
	    -rd width=560 -rd height=462 -rd lefs=$(IMAGE_LEFS)
