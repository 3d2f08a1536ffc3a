# ==============================================================================
# flow.mk
# Layout stages from floorplan to placement
# ==============================================================================

PLACE_DIR     = $(LEVEL_DIR)/place
PICTURE_WIDTH := 1200

place_dir  = $(OUT)/$(1)/place
flow_setup = flow/setup.tcl $(call place_dir,$(1))/plan.tcl $(PNR_CONSTRAINTS_HOOK)

# Settings that every stage of one level sees
define stage_env
LEVEL=$(1) STAGE_DIR=$(abspath $(call place_dir,$(1))) PLATFORM_DIR=$(PLATFORM_DIR) \
NETLIST=$(abspath $(OUT)/$(1)/synth.v) SDC=$(abspath $(SDC_DIR)/$(1).func.sdc) \
LIBERTY="$(abspath $(SLOW_LIBS))" DONT_USE="$(DONT_USE_CELLS)" HOLD_CELLS="$(HOLD_CELLS)" THREADS=$(PNR_THREADS) \
CONSTRAINTS_HOOK=$(abspath $(PNR_CONSTRAINTS_HOOK)) \
BLOCK_LEFS="$(abspath $(call block_views,$(1),lef))" BLOCK_LIBS="$(abspath $(call block_views,$(1),SS.lib))"
endef

# A partition is seen through its routed views once they are written, and
# through the abstract of its placement before. VIEW is lef, SS.lib or FF.lib.
routed_view = $(OUT)/$(1)/views/$(1).$(2)
placed_view = $(OUT)/$(1)/abstract/$(1).$(if $(filter lef,$(2)),lef,lib)
block_view  = $(or $(wildcard $(call routed_view,$(1),$(2))),$(call placed_view,$(1),$(2)))
block_views = $(foreach block,$(BLOCKS_$(1)),$(call block_view,$(block),$(2)))

# ------------------------------------------------------------------------------
# Stage inputs by content
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs and settings changes. The hash
# file is rewritten only then, so its date is what make compares.
define hash_inputs
@mkdir -p $(@D)
@{ echo '$(call stage_env,$(1))'; sha256sum $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A failed stage takes its hash along, so that the next call runs it again.
define run_stage
@echo "$(1): $(2)"
@$(call stage_env,$(1)) $(4) $(PNR) -log $(@D)/$(2).log flow/$(3).tcl > /dev/null \
  || { rm -f $@ $<; tail -n 30 $(@D)/$(2).log; false; }
endef

# Stage results are kept, though each is only reached through others.
.SECONDARY:

FORCE:

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The top is planned around its partitions' abstracts and their plans.
block_inputs = $(foreach block,$(BLOCKS_$(1)),$(OUT)/$(block)/abstract/written \
                 $(OUT)/$(block)/place/plan.json $(call block_views,$(1),lef) $(call block_views,$(1),SS.lib))

$(OUT)/%/place/plan.sha: FORCE $(OUT)/%/synth.v flow/floorplan.py $$(call block_inputs,$$*)
	$(call hash_inputs,$*,$(filter-out FORCE %/written,$^))

$(OUT)/%/place/plan.tcl: $(OUT)/%/place/plan.sha
	@echo "$*: plan"
	@PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(abspath $(call block_views,$*,lef))" python3 flow/floorplan.py \
	  $* $(OUT)/$*/synth.v $(@D) \
	  --block-plans $(foreach block,$(BLOCKS_$*),$(block)=$(OUT)/$(block)/place/plan.json) \
	  || { rm -f $<; false; }

$(OUT)/%/place/plan.json: $(OUT)/%/place/plan.tcl ;

$(OUT)/%/place/1_floorplan.sha: FORCE $(OUT)/%/synth.v $(OUT)/%/place/plan.tcl flow/floorplan.tcl flow/pdn.tcl \
    flow/pdn_top.tcl flow/setup.tcl $(PNR_CONSTRAINTS_HOOK) $(SLOW_LIBS) $(SDC_DIR)/%.func.sdc \
    $$(call block_inputs,$$*) $$(wildcard flow/$$*/pdn_before_grid.tcl)
	$(call hash_inputs,$*,$(filter-out FORCE $(SLOW_LIBS) %/written,$^) $(@D)/macros.tcl $(@D)/pins.tcl)

$(OUT)/%/place/1_floorplan.odb: $(OUT)/%/place/1_floorplan.sha
	$(call run_stage,$*,1_floorplan,floorplan)

# ------------------------------------------------------------------------------
# Scan swap, global placement, scan stitch
# ------------------------------------------------------------------------------

$(OUT)/%/place/2_scan_swap.sha: FORCE $(OUT)/%/place/1_floorplan.odb flow/scan_swap.tcl \
    $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/2_scan_swap.odb: $(OUT)/%/place/2_scan_swap.sha
	$(call run_stage,$*,2_scan_swap,scan_swap)

$(OUT)/%/place/3_global_place.sha: FORCE $(OUT)/%/place/2_scan_swap.odb flow/global_place.tcl \
    $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc $$(wildcard flow/$$*/place_before_global.tcl)
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/3_global_place.odb: $(OUT)/%/place/3_global_place.sha
	$(call run_stage,$*,3_global_place,global_place)

$(OUT)/%/place/scan_chains.sha: FORCE $(OUT)/%/place/3_global_place.odb flow/scan_chains.py
	$(call hash_inputs,$*,$(filter-out FORCE,$^) $(@D)/3_global_place.def)

$(OUT)/%/place/scan_chains.tcl: $(OUT)/%/place/scan_chains.sha
	@echo "$*: scan chains"
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/scan_chains.py $* $(@D)/3_global_place.def $@ \
	  || { rm -f $<; false; }

$(OUT)/%/place/4_scan_stitch.sha: FORCE $(OUT)/%/place/3_global_place.odb \
    $(OUT)/%/place/scan_chains.tcl flow/scan_stitch.tcl $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/4_scan_stitch.odb: $(OUT)/%/place/4_scan_stitch.sha
	$(call run_stage,$*,4_scan_stitch,scan_stitch)

# ------------------------------------------------------------------------------
# Placement repair, timing and checks
# ------------------------------------------------------------------------------

$(OUT)/%/place/5_place.sha: FORCE $(OUT)/%/place/4_scan_stitch.odb flow/place_repair.tcl \
    $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/5_place.odb: $(OUT)/%/place/5_place.sha
	$(call run_stage,$*,5_place,place_repair)

$(OUT)/%/place/timing.sha: FORCE $(OUT)/%/place/5_place.odb flow/timing.tcl \
    $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/reports/5_place_figures.tcl: $(OUT)/%/place/timing.sha
	@mkdir -p $(@D)
	$(call run_stage,$*,timing,timing,TIMING_STAGE=5_place)
	@cat $@

$(OUT)/%/place/congestion.sha: FORCE $(OUT)/%/place/5_place.odb flow/congestion.tcl \
    $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/reports/5_place_congestion.tcl: $(OUT)/%/place/congestion.sha
	@mkdir -p $(@D)
	$(call run_stage,$*,congestion,congestion)
	@cat $@

$(OUT)/%/place/check.txt: $(OUT)/%/place/reports/5_place_figures.tcl \
    $(OUT)/%/place/reports/5_place_congestion.tcl flow/check_floorplan.py
	@echo "$*: floorplan check"
	@PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(abspath $(call block_views,$*,lef))" python3 flow/check_floorplan.py $* $(@D) > $@.new \
	  || { cat $@.new; rm $@.new; false; }
	@mv $@.new $@
	@tail -n 1 $@

# The picture needs the layout viewer's command from the tool layer.
doc/img/%_placed.png: $(OUT)/%/place/5_place.odb flow/picture.tcl
	@test -n "$(LAYOUT_VIEWER)" || { echo "LAYOUT_VIEWER is not defined by the tool layer"; false; }
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(OUT)/$*/place/5_place.def \
	PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	BLOCK_LEFS="$(abspath $(call block_views,$*,lef))" \
	$(LAYOUT_VIEWER) flow/picture.tcl > $(OUT)/$*/place/picture.log 2>&1 \
	  || { tail -n 30 $(OUT)/$*/place/picture.log; false; }

# ------------------------------------------------------------------------------
# Partition abstracts for the top
# ------------------------------------------------------------------------------

# These come from the placed partition, so the top's figures that rest on them
# are estimates until the routed views replace them.
$(OUT)/%/abstract/abstract.sha: FORCE $(OUT)/%/place/5_place.odb flow/abstract.tcl \
    $$(call flow_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/abstract/written: $(OUT)/%/abstract/abstract.sha
	$(call run_stage,$*,abstract,abstract,ABSTRACT_DIR=$(abspath $(@D)))
	@touch $@

$(foreach level,$(LEVELS),$(eval \
  $(OUT)/$(level)/abstract/$(level).lef $(OUT)/$(level)/abstract/$(level).lib: $(OUT)/$(level)/abstract/written ;))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

floorplan: $(PLACE_DIR)/1_floorplan.odb
place: $(PLACE_DIR)/check.txt
place-all: $(foreach level,$(LEVELS),$(call place_dir,$(level))/check.txt)
place-picture: doc/img/$(LEVEL)_placed.png

.PHONY: FORCE floorplan place place-all place-picture

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

# These stages time the slow and the fast corner together, so they read their
# own libraries and setup.tcl reads none. The fast corner takes the same
# threshold voltages as the slow one, so that repair picks from one set. A
# partition's slow view serves the slow corner and its fast view the fast one.
CORNER_FAST_LIBS = $(FAST_LIBS)
corner_env = LIBERTY= BLOCK_LIBS= \
  SLOW_LIBERTY="$(abspath $(SLOW_LIBS))" FAST_LIBERTY="$(abspath $(CORNER_FAST_LIBS))" \
  SLOW_BLOCK_LIBS="$(abspath $(call block_views,$(1),SS.lib))" \
  FAST_BLOCK_LIBS="$(abspath $(call block_views,$(1),FF.lib))"

define hash_corner_inputs
@mkdir -p $(@D)
@{ echo '$(call stage_env,$(1)) $(call corner_env,$(1))'; sha256sum $(2); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A level's own steps run only in the stages behind the tree, so only those
# stages hash them, with the level's own files beside the constraints hook.
level_hooks  = $(wildcard $(dir $(PNR_CONSTRAINTS_HOOK))$(1)/*.tcl)
corner_setup = $(call flow_setup,$(1)) flow/corners.tcl flow/pin_leaves.tcl $(call block_views,$(1),FF.lib) \
               $(wildcard flow/$(1)/*.tcl) $(call level_hooks,$(1))

$(OUT)/%/place/6_cts.sha: FORCE $(OUT)/%/place/5_place.odb flow/cts.tcl \
    $$(call corner_setup,$$*) $(SDC_DIR)/%.func.sdc $(CORNER_FAST_LIBS)
	$(call hash_corner_inputs,$*,$(filter-out FORCE $(CORNER_FAST_LIBS),$^))

$(OUT)/%/place/6_cts.odb: $(OUT)/%/place/6_cts.sha
	$(call run_stage,$*,6_cts,cts,$(call corner_env,$*))

$(OUT)/%/place/7_route.sha: FORCE $(OUT)/%/place/6_cts.odb flow/route.tcl \
    $$(call corner_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_corner_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/place/7_route.odb: $(OUT)/%/place/7_route.sha
	$(call run_stage,$*,7_route,route,$(call corner_env,$*))

# The partitions close their last setup misses by a threshold-voltage ECO on
# the routed layout.
ECO_LEVELS := aqm_slice aqm_admit
eco_env = ECO_VT_SWAP=$(if $(filter $(1),$(ECO_LEVELS)),1,0)

$(OUT)/%/place/7_eco.sha: FORCE $(OUT)/%/place/7_route.odb flow/eco.tcl \
    $$(call corner_setup,$$*) $(SDC_DIR)/%.func.sdc
	@mkdir -p $(@D)
	@{ echo '$(call stage_env,$*) $(call corner_env,$*) $(call eco_env,$*)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OUT)/%/place/7_eco.odb: $(OUT)/%/place/7_eco.sha
	$(call run_stage,$*,7_eco_find,eco,$(call corner_env,$*) $(call eco_env,$*) ECO_STEP=find)
	$(call run_stage,$*,7_eco,eco,$(call corner_env,$*) $(call eco_env,$*) ECO_STEP=apply)

# The top's step gives each pin over 95% of the slew limit on its extracted
# layout a repeater, and routes only the nets that it touched again, in two
# rounds.
$(OUT)/aqm_top/place/7_eco.sha: flow/eco_repeat.tcl

$(OUT)/aqm_top/place/7_eco.odb: $(OUT)/aqm_top/place/7_eco.sha
	$(call run_stage,aqm_top,7_eco_find_1,eco_repeat,$(call corner_env,aqm_top) ECO_ROUND=1 ECO_STEP=find)
	$(call run_stage,aqm_top,7_eco_1,eco_repeat,$(call corner_env,aqm_top) ECO_ROUND=1 ECO_STEP=apply)
	$(call run_stage,aqm_top,7_eco_find_2,eco_repeat,$(call corner_env,aqm_top) ECO_ROUND=2 ECO_STEP=find)
	$(call run_stage,aqm_top,7_eco,eco_repeat,$(call corner_env,aqm_top) ECO_ROUND=2 ECO_STEP=apply)

# The top's outputs then get delay cells for hold against the mean clock
# arrival over every level's registers, which the partitions' fast clock
# reports give for their own.
block_clock_reports = $(foreach block,$(BLOCKS_$(1)),$(OUT)/$(block)/views/$(block).FF.clocks.rpt)

$(OUT)/aqm_top/place/7_eco_hold.sha: FORCE $(OUT)/aqm_top/place/7_eco.odb flow/eco_hold.tcl \
    $$(call corner_setup,aqm_top) $(SDC_DIR)/aqm_top.func.sdc $$(call block_clock_reports,aqm_top)
	$(call hash_corner_inputs,aqm_top,$(filter-out FORCE,$^))

$(OUT)/aqm_top/place/7_eco_hold.odb: $(OUT)/aqm_top/place/7_eco_hold.sha
	$(call run_stage,aqm_top,7_eco_hold,eco_hold,$(call corner_env,aqm_top))

$(OUT)/aqm_top/place/8_final.sha: $(OUT)/aqm_top/place/7_eco_hold.odb

# The final stage writes the sign-off views next to the netlist.
final_input = $(if $(filter aqm_top,$(1)),7_eco_hold,7_eco)

$(OUT)/%/place/8_final.sha: FORCE $(OUT)/%/place/7_eco.odb flow/final.tcl \
    $$(call corner_setup,$$*) $(SDC_DIR)/%.func.sdc
	$(call hash_corner_inputs,$*,$(filter-out FORCE,$^))

$(OUT)/%/final.def: $(OUT)/%/place/8_final.sha
	$(call run_stage,$*,8_final,final,$(call corner_env,$*) FINAL_INPUT=$(call final_input,$*) FINAL_DIR=$(abspath $(@D)))
	@cat $(OUT)/$*/place/reports/8_final_figures.tcl

$(OUT)/%/final.v $(OUT)/%/final.spef: $(OUT)/%/final.def ;

# Standard cells take their layout from the kit. The register files have none
# and stay empty cells, which sign-off treats as black boxes. The blocks' GDS
# files are named in explicit rules, because make does not chain the same
# pattern rule into itself and would otherwise find no rule for the top's GDS
# until the blocks' files exist.
$(foreach level,$(LEVELS),$(if $(BLOCKS_$(level)),$(eval $(OUT)/$(level)/final.gds: $(foreach block,$(BLOCKS_$(level)),$(OUT)/$(block)/final.gds))))

$(OUT)/%/final.gds: $(OUT)/%/final.def flow/stream_gds.py
	@echo "$*: GDS"
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/stream_gds.py $* $< $@ \
	  > $(OUT)/$*/place/stream_gds.log 2>&1 || { tail -n 30 $(OUT)/$*/place/stream_gds.log; rm -f $@; false; }
	@tail -n 1 $(OUT)/$*/place/stream_gds.log

# The picture of the routed level leaves out the same layers as the placed one.
doc/img/%_routed.png: $(OUT)/%/final.def flow/picture.tcl
	@test -n "$(LAYOUT_VIEWER)" || { echo "LAYOUT_VIEWER is not defined by the tool layer"; false; }
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(OUT)/$*/final.def \
	PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	BLOCK_LEFS="$(abspath $(call block_views,$*,lef))" \
	$(LAYOUT_VIEWER) flow/picture.tcl > $(OUT)/$*/place/picture_routed.log 2>&1 \
	  || { tail -n 30 $(OUT)/$*/place/picture_routed.log; false; }

cts: $(PLACE_DIR)/6_cts.odb
route: $(PLACE_DIR)/7_route.odb
final: $(LEVEL_DIR)/final.gds
routed-picture: doc/img/$(LEVEL)_routed.png
congestion-picture: doc/img/$(LEVEL)_congestion.png

# The congestion map of the top's global route, over the clocked placement.
# The route stage writes the report before it judges the overflow, so the
# map exists for a stage that stopped there too.
doc/img/%_congestion.png: $(OUT)/%/place/6_cts.def flow/$$*/congestion_picture.tcl
	@test -n "$(LAYOUT_VIEWER_GUI)" || { echo "LAYOUT_VIEWER_GUI is not defined by the tool layer"; false; }
	@test -f $(OUT)/$*/place/reports/7_route_congestion.rpt || { echo "no congestion report of $*"; false; }
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(OUT)/$*/place/6_cts.def \
	CONGESTION_REPORT=$(OUT)/$*/place/reports/7_route_congestion.rpt \
	PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=600 \
	BLOCK_LEFS="$(abspath $(call block_views,$*,lef))" \
	$(LAYOUT_VIEWER_GUI) flow/$*/congestion_picture.tcl > $(OUT)/$*/place/picture_congestion.log 2>&1 \
	  || { tail -n 30 $(OUT)/$*/place/picture_congestion.log; false; }

.PHONY: cts route final routed-picture congestion-picture

# ------------------------------------------------------------------------------
# Routed views of a partition
# ------------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from the
# routed database and its extracted parasitics, with the same corner's views
# of the level's hardened blocks. The slow session also writes the abstract.
VIEW_CORNERS := SS TT FF
view_libs_SS  = $(SLOW_LIBS)
view_libs_TT  = $(TYPICAL_LIBS)
view_libs_FF  = $(CORNER_FAST_LIBS)
view_env      = LIBERTY="$(abspath $(view_libs_$(2)))" VIEW_CORNER=$(2) \
                SIGNOFF_READING=$(abspath $(PNR_SIGNOFF_READING)) \
                BLOCK_LIBS="$(abspath $(call block_views,$(1),$(2).lib))" \
                VIEW_DIR=$(abspath $(OUT)/$(1)/views) FINAL_DIR=$(abspath $(OUT)/$(1))
view_blocks   = $(call block_views,$(1),lef) $(foreach corner,$(VIEW_CORNERS),$(call block_views,$(1),$(corner).lib))

$(OUT)/%/views/views.sha: FORCE $(OUT)/%/final.def flow/views.tcl $(PNR_SIGNOFF_READING) $$(call flow_setup,$$*) \
    $(SDC_DIR)/%.func.sdc $(TYPICAL_LIBS) $(CORNER_FAST_LIBS) $$(call view_blocks,$$*)
	$(call hash_inputs,$*,$(filter-out FORCE $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$^) \
	  $(OUT)/$*/final.spef $(OUT)/$*/place/8_final.odb)

$(OUT)/%/views/written: $(OUT)/%/views/views.sha
	$(call run_stage,$*,views_SS,views,$(call view_env,$*,SS))
	$(call run_stage,$*,views_TT,views,$(call view_env,$*,TT))
	$(call run_stage,$*,views_FF,views,$(call view_env,$*,FF))
	@touch $@

$(foreach level,$(LEVELS),$(eval \
  $(foreach view,lef $(addsuffix .lib,$(VIEW_CORNERS)),$(call routed_view,$(level),$(view))): \
    $(OUT)/$(level)/views/written ;))

$(foreach level,$(LEVELS),$(eval $(OUT)/$(level)/views/$(level).FF.clocks.rpt: $(OUT)/$(level)/views/written ;))

views: $(LEVEL_DIR)/views/written

.PHONY: views

# ------------------------------------------------------------------------------
# Routing budget of the top
# ------------------------------------------------------------------------------

# Demand against free tracks by region and layer, from a netlist and the
# floorplan's DEF. PLACED_DEF puts the cells where a layout placed them, and
# NETLIST may then be that DEF too, so that its buffers and trees count.
# Without it the cells are estimated. The top also gets the dequeue loop's
# wire table, timed with the slow LVT buffer library.
BUDGET_NETLIST ?= $(LEVEL_DIR)/synth.v
FLOORPLAN_DEF  ?= $(PLACE_DIR)/1_floorplan.def
PLACED_DEF     ?=
BUDGET_OPTIONS ?=
BUDGET_REPORT  ?= $(PLACE_DIR)/route_budget.txt
BUDGET_LIBERTY  = $(firstword $(wildcard $(NLDM_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_2*.lib*))

route-budget:
	@mkdir -p $(dir $(BUDGET_REPORT))
	@PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(abspath $(call block_views,$(LEVEL),lef))" \
	python3 flow/route_budget.py --top $(LEVEL) --netlist $(BUDGET_NETLIST) --floorplan $(FLOORPLAN_DEF) \
	  $(if $(PLACED_DEF),--placed $(PLACED_DEF)) \
	  $(if $(filter aqm_top,$(LEVEL)),--loop --liberty $(BUDGET_LIBERTY)) $(BUDGET_OPTIONS) \
	  > $(BUDGET_REPORT).new || { cat $(BUDGET_REPORT).new; rm -f $(BUDGET_REPORT).new; false; }
	@mv $(BUDGET_REPORT).new $(BUDGET_REPORT)
	@cat $(BUDGET_REPORT)

.PHONY: route-budget
