# ==============================================================================
# Makefile: egress dispatcher build, checks and models
# ==============================================================================

# CI synthesizes and checks the top early against views of the placed
# partition, because routing the partition takes hours
ifneq ($(filter ci ci-early,$(MAKECMDGOALS)),)
VIEW_STAGE := 3_2_place
endif

include flow/flow.mk
include murphi/Makefile

SIGNOFF_RUN := signoff run -j 5
LEVELS      := egress_partition egress_dispatcher

CI_RUNS := ci-mutants-top ci-coverage-top ci-mutants-partition ci-coverage-partition ci-bench-top ci-bench-partition

.PHONY: ci ci-function $(CI_RUNS) ci-flow ci-early bench mutants pictures signoff handoff scan-sim xcheck-netlist sram-reset

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: ci-function ci-flow ci-early check-floorplan check-floorplan-bad utilization-bad limits-check-bad sram-reset

# A sign-off run builds the testbench once for every check and bench, one
# build after the other, and a build takes under three minutes at four
# cores against under a minute of simulation. So each check is a run of its
# own and the builds overlap. The top's coverage and mutants build the
# design bench and then the review bench, and they set the length of CI.
ci-function: $(CI_RUNS)

CONFIG_top       := signoff/$(TOP).toml
CONFIG_partition := signoff/$(PARTITION).toml

# Cores of each run, chosen so that the branches of CI end at about the same
# time. A check's work in core-seconds barely changes with its cores (the
# partition's coverage took 2,182 s at one core and 2,030 s at four, on an
# idle machine). Four cores run the flow and the early checks, then the two
# benches side by side, then the partition's coverage. The top's mutants
# take five cores, the partition's four and the top's coverage two, so what
# 'make -j6 ci' runs at once never takes more than 15.
JOBS_mutants-top        := 5
JOBS_mutants-partition  := 4
JOBS_coverage-top       := 2
JOBS_coverage-partition := 4
JOBS_bench-top          := 2
JOBS_bench-partition    := 2

$(CI_RUNS): ci-%:
	signoff run -j $(JOBS_$*) $(CONFIG_$(lastword $(subst -, ,$*))) --only lock,design,$(firstword $(subst -, ,$*)) \
	    --out build/signoff/ci_$(subst -,_,$*)

# CI runs the two benches side by side after the flow and the early checks,
# and the partition's coverage after them. A build peaks at about 1.4 GB in a
# sign-off run, and a coverage build at about 2.8 GB.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
ci-bench-top: | ci-early
ci-bench-partition: | ci-early
ci-coverage-partition: | ci-bench-top ci-bench-partition
endif

# Mutants of both levels, as sign-off draws them
mutants: ci-mutants-top ci-mutants-partition

ci-flow: place-partition

# Constraints on the placed partition and on the top's netlist
ci-early: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb $(BUILD_DIR)/$(TOP)/1_synth.v
	signoff run -j 4 signoff/egress_partition.toml --early $(BUILD_DIR)/$(PARTITION)/3_2_place.odb
	signoff run -j 4 signoff/egress_dispatcher.toml --early $(BUILD_DIR)/$(TOP)/1_synth.v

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
	tests/xcheck.sh --expect-fail tests/cases/xcheck_tx_reset_unknown.json $(PARTITION_DB)
	tests/xcheck.sh --expect-fail tests/cases/xcheck_tx_sync_unknown.json $(PARTITION_DB)
	tests/xcheck.sh --expect-fail tests/cases/xcheck_top_tx_reset_unknown.json $(TOP_DB) $(PARTITION_DB)

sram-reset:
	tests/sram_reset.sh

# ------------------------------------------------------------------------------
# Layout pictures of the README
# ------------------------------------------------------------------------------

# Width and height in pixels, in the proportions of each level's die
IMAGE_SIZE_egress_partition  := 1000 806
IMAGE_SIZE_egress_dispatcher := 1800 368

# Supply straps drawn for each level, and the length of a pin's mark in um
IMAGE_GRID_egress_partition  := 126/0
IMAGE_GRID_egress_dispatcher := 134/0
IMAGE_PIN_egress_partition   := 10
IMAGE_PIN_egress_dispatcher  := 20

pictures: doc/images/egress_partition_placed.png doc/images/egress_partition_routed.png \
          doc/images/egress_dispatcher_routed.png

doc/images/%_routed.png: $(BUILD_DIR)/%/6_fill.gds $(FLOW_DIR)/layout_image.py
	mkdir -p doc/images
	$(KLAYOUT) -r $(FLOW_DIR)/layout_image.py -rd gds=$< -rd png=$@ \
	    -rd width=$(word 1,$(IMAGE_SIZE_$*)) -rd height=$(word 2,$(IMAGE_SIZE_$*)) \
	    -rd grid=$(IMAGE_GRID_$*) -rd pin_mark=$(IMAGE_PIN_$*)

doc/images/egress_partition_placed.png: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb $(FLOW_DIR)/image.py
	mkdir -p doc/images
	$(KLAYOUT) -r $(FLOW_DIR)/image.py -rd def_file=$(BUILD_DIR)/$(PARTITION)/3_2_place.def -rd png=$@ \
	    -rd width=560 -rd height=462 -rd lefs=$(IMAGE_LEFS)

# ------------------------------------------------------------------------------
# Flat timing, clock figures, RC fit and stage margins
# ------------------------------------------------------------------------------

TIMING_DIR  := $(BUILD_DIR)/timing
SIGNOFF_DIR := $(BUILD_DIR)/signoff
STA         := sta -no_splash -exit

.PHONY: flat-placed flat-timing flat-clock partition-timing partition-clock partition-clock-bad rc-extract rc-estimate rc-fit \
        rc-correlate margin-table

# Own sessions read sign-off's standard-cell Liberty, the flow platform's
SIGNOFF_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Flat runs read sign-off's layouts and parasitics. FLAT_FROM=placed reads
# netlists written from the placed databases with estimated parasitics.
FLAT_FROM         ?= signoff
FLAT_ROOT_signoff := $(SIGNOFF_DIR)
FLAT_ROOT_placed  := $(TIMING_DIR)/placed
FLAT_TOP          ?= $(FLAT_ROOT_$(FLAT_FROM))/$(TOP)
FLAT_PARTITION    ?= $(FLAT_ROOT_$(FLAT_FROM))/$(PARTITION)
FLAT_REPORTS      ?= $(TIMING_DIR)/flat_$(FLAT_FROM)
FLAT_INPUTS       := $(FLAT_TOP)/layout/final.v $(FLAT_PARTITION)/layout/final.v scripts/flat_load.tcl
FLAT_ENV           = TECH_DIR=$(TECH_DIR) SIGNOFF_LIB_DIR=$(SIGNOFF_LIB_DIR) FLAT_TOP=$(FLAT_TOP) \
                     FLAT_PARTITION=$(FLAT_PARTITION) FLAT_REPORTS=$(FLAT_REPORTS)

# Databases are named by absolute path here, which no rule of the flow
# matches, so these targets read them and never start a flow stage
PLACED_DIR := $(abspath $(BUILD_DIR))

$(TIMING_DIR)/placed/%/layout/final.v: $(PLACED_DIR)/%/3_2_place.odb scripts/flat_prepare.tcl
	@mkdir -p $(TIMING_DIR)/logs
	$(STAGE_ENV) PLACED_DB=$< FLAT_OUT=$(TIMING_DIR)/placed/$* \
	    $(OPENROAD) -log $(TIMING_DIR)/logs/flat_prepare_$*.log scripts/flat_prepare.tcl

flat-placed: $(TIMING_DIR)/placed/$(TOP)/layout/final.v $(TIMING_DIR)/placed/$(PARTITION)/layout/final.v

# Each mode and corner is one sta session on one thread, run side by side
define flat_sessions
	@mkdir -p $(FLAT_REPORTS)
	@status=0; pids=; \
	for run in $(2); do \
	    FLAT_MODE=$${run%.*} FLAT_CORNER=$${run#*.} $(FLAT_ENV) $(STA) scripts/$(1).tcl \
	        > $(FLAT_REPORTS)/$(1)_$$run.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(2); do grep -qE '^(flat|clock|partition) ' $(FLAT_REPORTS)/$(1)_$$run.log || \
	    { echo "$(1) $$run: no result, see $(FLAT_REPORTS)/$(1)_$$run.log"; status=1; continue; }; \
	    awk '/^(flat|clock|partition) /{found=1} found && !/^Warning/' $(FLAT_REPORTS)/$(1)_$$run.log; done; \
	exit $$status
endef

flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call flat_sessions,flat_timing,func.slow func.fast shift.slow shift.fast)

flat-clock: $(FLAT_INPUTS) scripts/flat_clock.tcl
	$(call flat_sessions,flat_clock,func.slow func.fast)

# The partition alone on sign-off's layout, against sign-off's own figures
partition-timing: $(FLAT_PARTITION)/layout/final.v scripts/partition_timing.tcl scripts/signoff_liberty.tcl
	$(call flat_sessions,partition_timing,func.slow func.fast shift.slow shift.fast)

# The partition's own tree against its budget, on sign-off's layout. The
# placed partition's session tree, with trunk buffers 100 um apart, is over
# the budget and must fail.
partition-clock: $(FLAT_ROOT_signoff)/$(PARTITION)/layout/final.v scripts/partition_clock.tcl
	TECH_DIR=$(TECH_DIR) SIGNOFF_LIB_DIR=$(SIGNOFF_LIB_DIR) CLOCK_PARTITION=$(FLAT_ROOT_signoff)/$(PARTITION) \
	    CLOCK_REPORT=$(TIMING_DIR)/partition_clock.rpt $(STA) scripts/partition_clock.tcl

partition-clock-bad: $(TIMING_DIR)/placed/$(PARTITION)/layout/final.v scripts/partition_clock.tcl
	@if TECH_DIR=$(TECH_DIR) SIGNOFF_LIB_DIR=$(SIGNOFF_LIB_DIR) CLOCK_PARTITION=$(TIMING_DIR)/placed/$(PARTITION) \
	    CLOCK_REPORT=$(TIMING_DIR)/partition_clock_bad.rpt $(STA) scripts/partition_clock.tcl \
	    > $(TIMING_DIR)/partition_clock_bad.log 2>&1; then \
	    echo "partition-clock-bad: an over-budget tree passed"; exit 1; \
	elif grep -q "^partition clock FAIL: clk_core .* over 2.5 ns" $(TIMING_DIR)/partition_clock_bad.log; then \
	    echo "partition-clock-bad: failed as it must"; \
	else \
	    echo "partition-clock-bad: failed for another reason, see $(TIMING_DIR)/partition_clock_bad.log"; exit 1; \
	fi

# Extraction with the kit's nominal rules, as sign-off extracts, of a routed
# block, and the estimator's view of its global route
RC_ROUTED ?= $(PLACED_DIR)/$(PARTITION)/6_final.odb
RC_GRT    ?= $(PLACED_DIR)/$(PARTITION)/5_1_grt.odb
RC_LAYER  ?= Metal5
RC_BLOCKS ?=
RC_DIR    ?= $(TIMING_DIR)/rc
RC_RULES  := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_OUTPUT ?= $(FLOW_DIR)/rc_fit.tcl

# Sign-off's parasitics/slow_1p08V_125C.spef of the same layout can stand
# in for this extraction
RC_SPEF   ?= $(RC_DIR)/extracted/slow_1p08V_125C.spef
RC_FILE   ?= $(RC_OUTPUT)
RC_ENV     = TECH_DIR=$(TECH_DIR) HARD_BLOCKS="$(RC_BLOCKS)" BLOCK_VIEWS=$(VIEWS_DIR) TOP_LAYER=$(RC_LAYER)

$(RC_DIR)/extracted/lengths.tsv: $(RC_ROUTED) scripts/rc_extract.tcl
	@mkdir -p $(RC_DIR)
	$(RC_ENV) ROUTED_DB=$< RC_OUT=$(RC_DIR)/extracted RC_RULES=$(RC_RULES) \
	    $(OPENROAD) -log $(RC_DIR)/extract.log scripts/rc_extract.tcl

$(RC_DIR)/estimates/unit_steiner.spef: $(RC_GRT) scripts/rc_estimate.tcl scripts/rc_load.tcl
	@mkdir -p $(RC_DIR)
	$(RC_ENV) GRT_DB=$< RC_OUT=$(RC_DIR)/estimates $(OPENROAD) -log $(RC_DIR)/estimate.log scripts/rc_estimate.tcl

rc-extract: $(RC_DIR)/extracted/lengths.tsv

rc-estimate: $(RC_DIR)/estimates/unit_steiner.spef

rc-fit: $(RC_DIR)/extracted/lengths.tsv $(RC_DIR)/estimates/unit_steiner.spef
	python3 scripts/rc_fit.py --extracted $(RC_SPEF) --corner slow \
	    --lengths $(RC_DIR)/extracted/lengths.tsv --estimates $(RC_DIR)/estimates \
	    --kit-rc $(TECH_DIR)/rc.tcl --output $(RC_OUTPUT)

rc-correlate: $(RC_DIR)/extracted/lengths.tsv $(RC_GRT) scripts/rc_correlate.tcl scripts/rc_load.tcl
	$(RC_ENV) GRT_DB=$(RC_GRT) RC_OUT=$(RC_DIR)/correlation RC_FILE=$(RC_FILE) \
	    EXTRACTED=$(RC_SPEF) LENGTHS=$(RC_DIR)/extracted/lengths.tsv \
	    $(OPENROAD) -log $(RC_DIR)/correlate.log scripts/rc_correlate.tcl

# Stage estimates of one level against its sign-off run
MARGIN_LEVEL ?= $(PARTITION)

margin-table:
	python3 scripts/margin_table.py --reports $(BUILD_DIR)/$(MARGIN_LEVEL)/reports \
	    --signoff $(SIGNOFF_DIR)/$(MARGIN_LEVEL)/report.json --margins flow/margins.tcl $(wildcard flow/$(MARGIN_LEVEL)/margins.tcl)

# ------------------------------------------------------------------------------
# Antenna ratios on the GDS
# ------------------------------------------------------------------------------

# Each level's filled GDS is read with the gates and wire inside its SRAMs
# and partitions, which the router's antenna check does not see. The two
# levels run side by side; the top takes over half an hour. The bad case,
# a gate on 400 um of Metal3 without a diode, must fail.
ANTENNA_DIR := $(BUILD_DIR)/antenna

.PHONY: antenna-gds antenna-gds-bad

antenna-gds:
	scripts/antenna_gds.sh $(BUILD_DIR)/$(PARTITION)/6_fill.gds $(PARTITION) $(ANTENNA_DIR)/$(PARTITION) \
	    >$(ANTENNA_DIR).$(PARTITION).txt 2>&1 & partition=$$!; \
	scripts/antenna_gds.sh $(BUILD_DIR)/$(TOP)/6_fill.gds $(TOP) $(ANTENNA_DIR)/$(TOP) \
	    >$(ANTENNA_DIR).$(TOP).txt 2>&1; top=$$?; \
	wait $$partition; partition=$$?; \
	cat $(ANTENNA_DIR).$(PARTITION).txt $(ANTENNA_DIR).$(TOP).txt; \
	[ $$partition -eq 0 ] && [ $$top -eq 0 ]

antenna-gds-bad:
	mkdir -p $(ANTENNA_DIR)/case
	$(KLAYOUT) -r scripts/antenna_case.py -rd gds=$(ANTENNA_DIR)/case/antenna_case.gds
	! scripts/antenna_gds.sh $(ANTENNA_DIR)/case/antenna_case.gds antenna_case $(ANTENNA_DIR)/case \
	    >$(ANTENNA_DIR)/case.txt 2>&1
	cat $(ANTENNA_DIR)/case.txt
	grep -q '1 gates marked, 1 over' $(ANTENNA_DIR)/case.txt

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

# Both levels are rebuilt to GDS. The partition is signed off while the top
# is routed (make -j2), and the top after it, since the top's levels check
# reads the partition's report. Every own check runs even when an earlier
# one fails, and the target fails unless both levels say SIGNOFF PASS and
# every own check passes.
OWN_CHECKS := utilization utilization-bad scan-sim xcheck-netlist partition-timing partition-clock partition-clock-bad \
              flat-timing flat-clock rc-correlate margin-table margin-table-top antenna-gds antenna-gds-bad

SIGNOFF_JOBS ?= 8

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures (the
# command's --record), for the first whole run after a change that moves
# them; the file is then committed. Off by default, so that a run is judged
# against the committed record.
SIGNOFF_FLAGS := $(if $(SIGNOFF_RECORD),--record)

.PHONY: signoff-partition signoff-top margin-table-top

signoff-partition: route-partition views-partition
	mkdir -p $(SIGNOFF_DIR)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(PARTITION).toml; echo $$? > $(SIGNOFF_DIR)/$(PARTITION).exit

signoff-top: route-top signoff-partition
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(TOP).toml; echo $$? > $(SIGNOFF_DIR)/$(TOP).exit

margin-table-top:
	$(MAKE) margin-table MARGIN_LEVEL=$(TOP)

signoff: signoff-top
	@status=0; \
	for level in $(LEVELS); do \
	    verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", "none"))' \
	               $(SIGNOFF_DIR)/$$level/report.json 2>/dev/null || echo none); \
	    echo "$$level: SIGNOFF $$verdict, exit $$(cat $(SIGNOFF_DIR)/$$level.exit)"; \
	    [ "$$verdict" = PASS ] || status=1; \
	done; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD_DIR)/handoff

handoff: views-partition route-top
	mkdir -p $(HANDOFF_DIR)/$(PARTITION) $(HANDOFF_DIR)/$(TOP)
	cp $(VIEWS_DIR)/$(PARTITION).* $(VIEWS_DIR)/$(PARTITION)_*.lib $(HANDOFF_DIR)/$(PARTITION)/
	cp $(BUILD_DIR)/$(PARTITION)/6_final.spef $(HANDOFF_DIR)/$(PARTITION)/$(PARTITION).spef
	cp constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shift.sdc $(HANDOFF_DIR)/$(PARTITION)/
	for corner in slow fast typ; do \
	    DESIGN=$(TOP) BUILD_DIR=$(BUILD_DIR)/$(TOP) REPORT_DIR=$(BUILD_DIR)/$(TOP)/reports \
	    FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) SDC_FILE=constraints/$(TOP).func.sdc HARD_BLOCKS=$(PARTITION) \
	    BLOCK_VIEWS=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEWS_DIR=$(HANDOFF_DIR)/$(TOP) \
	    $(OPENROAD) -log $(BUILD_DIR)/$(TOP)/logs/7_view_$$corner.log $(FLOW_DIR)/abstract.tcl || exit 1; \
	done
	cp $(BUILD_DIR)/$(TOP)/6_fill.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	cp $(BUILD_DIR)/$(TOP)/6_final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v
	cp $(BUILD_DIR)/$(TOP)/6_final.spef $(HANDOFF_DIR)/$(TOP)/$(TOP).spef
	cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(HANDOFF_DIR)/$(TOP)/
