# ============================================================================
# flow.mk: implementation flow from RTL to GDS and partition views
# ============================================================================

# Every stage depends on a hash stamp of its inputs, which is rewritten only
# when their content changes, so touching a file redoes nothing.

FLOW_DIR   := flow
BUILD_DIR  := build
TECH_DIR   := $(BUILD_DIR)/tech
STAMP      := python3 $(FLOW_DIR)/hash_stamp.py
YOSYS      := yosys
OPENROAD   := openroad -no_splash -no_init -exit
KLAYOUT    := klayout -b
KIT        := $(PDK_ROOT)/ihp-sg13g2

comma      := ,
space      := $(eval) $(eval)

SRAMS      := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

PARTITION  := egress_partition
TOP        := egress_dispatcher

VIEWS_DIR        := $(BUILD_DIR)/$(PARTITION)/views
BLOCK_VIEW_FILES := $(VIEWS_DIR)/$(PARTITION).lef $(VIEWS_DIR)/$(PARTITION)_slow.lib \
                    $(VIEWS_DIR)/$(PARTITION)_fast.lib $(VIEWS_DIR)/$(PARTITION)_typ.lib

# ----------------------------------------------------------------------------
# Settings by design
# ----------------------------------------------------------------------------

RTL_egress_partition      = $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
RTL_egress_dispatcher     = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
HARD_egress_partition     =
HARD_egress_dispatcher    = $(PARTITION)
TOP_LAYER_egress_partition  = Metal5
TOP_LAYER_egress_dispatcher = TopMetal1
DENSITY_egress_partition  = 0.60
CHAINS_egress_partition   = clk_core 0 12 clk_tx 13 13
CHAINS_egress_dispatcher  = clk_core 56 59

# The top logic spreads up its 0.5 mm block, because at a density of 0.55 it
# packed at the block's foot and the trial route overflowed there (run T4).
DENSITY_egress_dispatcher = 0.35

# ABC maps for delay against the core period
ABC_PERIOD_PS := 10000

STAGE_ENV = DESIGN=$* \
            BUILD_DIR=$(BUILD_DIR)/$* \
            REPORT_DIR=$(BUILD_DIR)/$*/reports \
            FLOW_DIR=$(FLOW_DIR) \
            TECH_DIR=$(TECH_DIR) \
            SDC_FILE=constraints/$*.func.sdc \
            HARD_BLOCKS="$(HARD_$*)" \
            BLOCK_VIEWS=$(VIEWS_DIR) \
            TOP_LAYER=$(TOP_LAYER_$*) \
            PLACE_DENSITY=$(DENSITY_$*) \
            SCAN_CHAINS="$(CHAINS_$*)" \
            STRAP_BANDS=$(STRAP_BANDS)

COMMON_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/margins.tcl $(TECH_DIR)/setup.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/rc.tcl $(FLOW_DIR)/rc_fit.tcl \
                constraints/$*.func.sdc

.PHONY: FORCE tech place-partition place-top route-partition cts-top global-route-top route-top views-partition \
        check-floorplan check-floorplan-bad utilization utilization-bad limits-check-bad clean-flow
.SECONDARY:
FORCE:

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_INPUTS = $(FLOW_DIR)/make_tech.py \
              $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/libs.tech/librelane/config.tcl \
              $(KIT)/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells \
              $(KIT)/libs.tech/librelane/sg13g2_stdcell/synth_exclude.cells

tech: $(TECH_DIR)/setup.tcl

$(TECH_DIR)/tech.hash: FORCE
	@$(STAMP) $@ $(TECH_INPUTS)

$(TECH_DIR)/setup.tcl $(TECH_DIR)/tracks.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/abc_slow.lib &: $(TECH_DIR)/tech.hash
	python3 $(FLOW_DIR)/make_tech.py $(TECH_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD_DIR)/%/synth.hash: $(TECH_DIR)/setup.tcl FORCE
	@$(STAMP) $@ $(RTL_$*) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(TECH_DIR)/setup.tcl $(TECH_DIR)/abc_slow.lib \
	    $(if $(HARD_$*),$(VIEWS_DIR)/$(PARTITION)_slow.lib) -- $(ABC_PERIOD_PS) $(HARD_$*)

$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/synth.hash
	@mkdir -p $(BUILD_DIR)/$*/reports $(BUILD_DIR)/$*/logs
	$(STAGE_ENV) RTL_FILES="$(RTL_$*)" ABC_PERIOD_PS=$(ABC_PERIOD_PS) \
	    $(YOSYS) -q -l $(BUILD_DIR)/$*/logs/1_synth.log -c $(FLOW_DIR)/synth.tcl

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------

$(BUILD_DIR)/%/floorplan.hash: $(BUILD_DIR)/%/1_synth.v FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/$*/floorplan.tcl $(if $(HARD_$*),$(BLOCK_VIEW_FILES))

# The top reads the partition's abstract and timing views from synthesis on
$(BUILD_DIR)/$(TOP)/synth.hash: $(BLOCK_VIEW_FILES)

$(BUILD_DIR)/%/2_1_floorplan.odb: $(BUILD_DIR)/%/floorplan.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/2_1_floorplan.log $(FLOW_DIR)/$*/floorplan.tcl

$(BUILD_DIR)/%/scan.hash: $(BUILD_DIR)/%/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/scan.tcl

$(BUILD_DIR)/%/2_2_scan.odb: $(BUILD_DIR)/%/scan.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/2_2_scan.log $(FLOW_DIR)/scan.tcl

$(BUILD_DIR)/%/grid.hash: $(BUILD_DIR)/%/2_2_scan.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/$*/grid.tcl

$(BUILD_DIR)/%/2_3_grid.odb: $(BUILD_DIR)/%/grid.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/2_3_grid.log $(FLOW_DIR)/$*/grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD_DIR)/%/place.hash: $(BUILD_DIR)/%/2_3_grid.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stitch.tcl \
	    $(wildcard $(FLOW_DIR)/$*/global_place_hook.tcl $(FLOW_DIR)/$*/stitch_order.tcl) -- $(DENSITY_$*) $(CHAINS_$*) $(TOP_LAYER_$*)

$(BUILD_DIR)/%/3_2_place.odb: $(BUILD_DIR)/%/place.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/3_place.log $(FLOW_DIR)/place.tcl

IMAGE_LEFS = $(subst $(space),$(comma),$(strip $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach name,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/lef/$(name).lef) \
             $(if $(HARD_$*),$(VIEWS_DIR)/$(PARTITION).lef)))
$(BUILD_DIR)/%/reports/3_2_place.png: $(BUILD_DIR)/%/3_2_place.odb $(FLOW_DIR)/image.py
	$(KLAYOUT) -r $(FLOW_DIR)/image.py -rd def_file=$(BUILD_DIR)/$*/3_2_place.def -rd png=$@ \
	    -rd width=1600 -rd height=$(if $(HARD_$*),400,1320) -rd lefs=$(IMAGE_LEFS)

place-partition: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb $(BUILD_DIR)/$(PARTITION)/reports/3_2_place.png

place-top: $(BUILD_DIR)/$(TOP)/3_2_place.odb $(BUILD_DIR)/$(TOP)/reports/3_2_place.png

# ----------------------------------------------------------------------------
# Top clock trunks and global route
# ----------------------------------------------------------------------------

# The top builds its own trunks and balances them against the partition's
# timing view, so its stages are rules of their own.

$(BUILD_DIR)/$(TOP)/clock.hash: $(BUILD_DIR)/%/clock.hash: $(BUILD_DIR)/%/3_2_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/$*/clock.tcl $(FLOW_DIR)/$*/clock_procs.tcl $(BLOCK_VIEW_FILES) -- $(TOP_LAYER_$*)

$(BUILD_DIR)/$(TOP)/4_cts.odb: $(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/clock.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/4_cts.log $(FLOW_DIR)/$*/clock.tcl

$(BUILD_DIR)/$(TOP)/global_route.hash: $(BUILD_DIR)/%/global_route.hash: $(BUILD_DIR)/%/4_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/$*/global_route.tcl $(FLOW_DIR)/$*/margins.tcl -- $(TOP_LAYER_$*)

$(BUILD_DIR)/$(TOP)/5_1_grt.odb: $(BUILD_DIR)/%/5_1_grt.odb: $(BUILD_DIR)/%/global_route.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/5_1_grt.log $(FLOW_DIR)/$*/global_route.tcl

cts-top: $(BUILD_DIR)/$(TOP)/4_cts.odb

global-route-top: $(BUILD_DIR)/$(TOP)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(BUILD_DIR)/%/cts.hash: $(BUILD_DIR)/%/3_2_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/cts.tcl -- $(TOP_LAYER_$*)

$(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/cts.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/4_cts.log $(FLOW_DIR)/cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The detailed route's closing report extracts with the kit's nominal magic
# rules, which read several times the capacitance of the flow rules below.
ROUTE_RCX_DIR   := $(KIT)/libs.tech/librelane/openrcx
ROUTE_RCX_RULES := $(ROUTE_RCX_DIR)/ihp-sg13g2.max.magic.rules $(ROUTE_RCX_DIR)/ihp-sg13g2.min.magic.rules \
                   $(ROUTE_RCX_DIR)/ihp-sg13g2.nom.magic.rules

$(BUILD_DIR)/%/grt.hash: $(BUILD_DIR)/%/4_cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/global_route.tcl -- $(TOP_LAYER_$*)

$(BUILD_DIR)/%/5_1_grt.odb: $(BUILD_DIR)/%/grt.hash
	$(STAGE_ENV) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/5_1_grt.log $(FLOW_DIR)/global_route.tcl

$(BUILD_DIR)/%/route.hash: $(BUILD_DIR)/%/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/detail_route.tcl $(ROUTE_RCX_RULES) -- $(TOP_LAYER_$*)

$(BUILD_DIR)/%/5_2_route.odb: $(BUILD_DIR)/%/route.hash
	$(STAGE_ENV) RCX_TYP=$(word 3,$(ROUTE_RCX_RULES)) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/5_2_route.log $(FLOW_DIR)/detail_route.tcl

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

# The kit's own flow rules, used at every corner
RCX_RULES = $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(BUILD_DIR)/%/extract.hash: $(BUILD_DIR)/%/5_2_route.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/parasitics.tcl $(RCX_RULES)

# A stage that writes several files is a rule for the first that it writes,
# and the others follow it. GNU make 4.4 runs a grouped pattern rule again
# on every call once its stamp's recipe has run, even with the stamp unchanged.
$(BUILD_DIR)/%/5_2_route_slow.spef: $(BUILD_DIR)/%/extract.hash
	$(STAGE_ENV) RCX_RULES=$(RCX_RULES) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/5_2_extract.log $(FLOW_DIR)/extract.tcl

$(BUILD_DIR)/%/5_2_route_fast.spef: $(BUILD_DIR)/%/5_2_route_slow.spef ;

$(BUILD_DIR)/%/eco.hash: $(BUILD_DIR)/%/5_2_route_slow.spef FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$*/5_2_route.odb $(BUILD_DIR)/$*/5_2_route_slow.spef $(BUILD_DIR)/$*/5_2_route_fast.spef \
	    $(COMMON_INPUTS) $(FLOW_DIR)/eco.tcl $(wildcard $(FLOW_DIR)/$*/eco_hook.tcl $(FLOW_DIR)/$*/clock_procs.tcl) $(FLOW_DIR)/parasitics.tcl $(RCX_RULES) \
	    -- $(TOP_LAYER_$*)

$(BUILD_DIR)/%/5_3_eco.odb: $(BUILD_DIR)/%/eco.hash
	$(STAGE_ENV) RCX_RULES=$(RCX_RULES) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/5_3_eco.log $(FLOW_DIR)/eco.tcl

# ----------------------------------------------------------------------------
# Final database, netlist, parasitics and GDS
# ----------------------------------------------------------------------------

FINAL_FILES = $(foreach name,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef,$(BUILD_DIR)/%/$(name))

$(BUILD_DIR)/%/final.hash: $(BUILD_DIR)/%/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON_INPUTS) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/limits_check.tcl $(wildcard $(FLOW_DIR)/$*/final_hook.tcl) $(FLOW_DIR)/parasitics.tcl $(RCX_RULES)

$(BUILD_DIR)/%/6_final.odb: $(BUILD_DIR)/%/final.hash
	$(STAGE_ENV) RCX_RULES=$(RCX_RULES) $(OPENROAD) -log $(BUILD_DIR)/$*/logs/6_final.log $(FLOW_DIR)/final.tcl

$(foreach name,$(filter-out %/6_final.odb,$(FINAL_FILES)),$(eval $(name): $(BUILD_DIR)/%/6_final.odb ;))

STREAM_TECH    = $(KIT)/libs.tech/klayout/tech/sg13g2.lyt
STREAM_LEFS    = $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(foreach name,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/lef/$(name).lef) \
                 $(if $(HARD_$*),$(VIEWS_DIR)/$(PARTITION).lef)
STREAM_LAYOUTS = $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(foreach name,$(SRAMS),$(KIT)/libs.ref/sg13g2_sram/gds/$(name).gds) \
                 $(if $(HARD_$*),$(VIEWS_DIR)/$(PARTITION).gds)

$(BUILD_DIR)/%/gds.hash: $(BUILD_DIR)/%/6_final.def FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/stream.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_LAYOUTS)

$(BUILD_DIR)/%/6_final.gds: $(BUILD_DIR)/%/gds.hash
	$(KLAYOUT) -r $(FLOW_DIR)/stream.py -rd def_file=$(BUILD_DIR)/$*/6_final.def -rd gds=$@ -rd tech=$(STREAM_TECH) \
	    -rd lefs=$(subst $(space),$(comma),$(strip $(STREAM_LEFS))) \
	    -rd layouts=$(subst $(space),$(comma),$(strip $(STREAM_LAYOUTS))) >$(BUILD_DIR)/$*/logs/6_stream.log 2>&1

# ----------------------------------------------------------------------------
# Metal and active fill
# ----------------------------------------------------------------------------

# Fill goes into the streamed GDS alone. The top keeps its fill off the
# partitions, which carry their own. The partition leaves its TopMetal2
# free in bands where the top's straps cross it: supply pairs 15 um high
# every 60 um, the first 55.02 um above the partition's south edge. The
# top's grid stage stops if its pairs leave these bands. The partition's
# abstract obstructs only the extent of its shapes, which leaves its 10.08 um
# margins west and east open to the top's routes, so they get no metal fill.
STRAP_BANDS = TopMetal2:55.02:60:15
FILL_RULES = $(KIT)/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
             $(KIT)/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
FILL_ARGS_egress_partition  = -rd bands=$(STRAP_BANDS) -rd open_sides=10.08
FILL_ARGS_egress_dispatcher = -rd blocks=$(PARTITION)

$(BUILD_DIR)/%/fill.hash: $(BUILD_DIR)/%/6_final.gds FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/fill.py $(FILL_RULES) -- $(FILL_ARGS_$*)

$(BUILD_DIR)/%/6_fill.gds: $(BUILD_DIR)/%/fill.hash
	$(KLAYOUT) -r $(FLOW_DIR)/fill.py -rd gds_in=$(BUILD_DIR)/$*/6_final.gds -rd gds_out=$@ $(FILL_ARGS_$*) \
	    >$(BUILD_DIR)/$*/logs/6_fill.log 2>&1

route-partition: $(BUILD_DIR)/$(PARTITION)/6_fill.gds

route-top: $(BUILD_DIR)/$(TOP)/6_fill.gds

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each timing view is written in a session that holds only its own corner,
# because with several corners loaded every view takes the slow clock-to-output.

PARTITION_BUILD = $(BUILD_DIR)/$(PARTITION)

# The views come from the routed partition. VIEW_STAGE = 3_2_place writes
# them from the placed one instead, with a tree built in the session only,
# so that the top can be synthesized and checked early without routing.
VIEW_STAGE ?= 6_final
VIEW_INPUTS_6_final   = $(foreach name,6_final.odb 6_final.v 6_fill.gds 6_final.spef 6_final_slow.spef 6_final_fast.spef,$(PARTITION_BUILD)/$(name))
VIEW_INPUTS_3_2_place = $(PARTITION_BUILD)/3_2_place.odb

$(PARTITION_BUILD)/views.hash: $(VIEW_INPUTS_$(VIEW_STAGE)) FORCE
	@$(STAMP) $@ $(VIEW_INPUTS_$(VIEW_STAGE)) \
	    $(FLOW_DIR)/common.tcl $(FLOW_DIR)/abstract.tcl $(TECH_DIR)/setup.tcl $(TECH_DIR)/rc.tcl $(FLOW_DIR)/rc_fit.tcl constraints/$(PARTITION).func.sdc \
	    -- $(VIEW_STAGE)

$(BLOCK_VIEW_FILES) $(VIEWS_DIR)/$(PARTITION).gds $(VIEWS_DIR)/$(PARTITION).v &: $(PARTITION_BUILD)/views.hash
	@mkdir -p $(VIEWS_DIR)
	for corner in slow fast typ; do \
	    DESIGN=$(PARTITION) BUILD_DIR=$(PARTITION_BUILD) REPORT_DIR=$(PARTITION_BUILD)/reports \
	    FLOW_DIR=$(FLOW_DIR) TECH_DIR=$(TECH_DIR) SDC_FILE=constraints/$(PARTITION).func.sdc HARD_BLOCKS= \
	    VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) \
	    $(OPENROAD) -log $(PARTITION_BUILD)/logs/7_view_$$corner.log $(FLOW_DIR)/abstract.tcl || exit 1; \
	done
	$(if $(filter 6_final,$(VIEW_STAGE)),cp $(PARTITION_BUILD)/6_fill.gds $(VIEWS_DIR)/$(PARTITION).gds,touch $(VIEWS_DIR)/$(PARTITION).gds)
	$(if $(filter 6_final,$(VIEW_STAGE)),cp $(PARTITION_BUILD)/6_final.v $(VIEWS_DIR)/$(PARTITION).v,touch $(VIEWS_DIR)/$(PARTITION).v)

views-partition: $(BLOCK_VIEW_FILES) $(VIEWS_DIR)/$(PARTITION).gds $(VIEWS_DIR)/$(PARTITION).v

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb
	python3 scripts/check_floorplan.py $(PARTITION) $<

# The committed bad case must fail the check, or the check has lost its teeth
check-floorplan-bad:
	python3 scripts/check_floorplan.py --expect-fail tests/cases/floorplan_bad.json $(PARTITION)

# Utilization of the routed partition, with its placement and tree
utilization: $(BUILD_DIR)/$(PARTITION)/3_2_place.odb $(BUILD_DIR)/$(PARTITION)/4_cts.odb \
             $(BUILD_DIR)/$(PARTITION)/6_final.odb
	python3 scripts/utilization.py $(BUILD_DIR)/$(PARTITION) | tee $(BUILD_DIR)/$(PARTITION)/reports/utilization.txt

utilization-bad:
	python3 scripts/utilization.py --expect-fail tests/cases/utilization_bad.json

# The final stage's limit check on a report with a slew violation
limits-check-bad:
	$(OPENROAD) tests/limits_bad.tcl

clean-flow:
	rm -rf $(TECH_DIR) $(BUILD_DIR)/$(PARTITION) $(BUILD_DIR)/$(TOP)
