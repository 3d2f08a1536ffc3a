# ==============================================================================
# Makefile
# Build of the three Aeolian-AQM levels
# ==============================================================================

LEVELS := aqm_slice aqm_admit aqm_top
LEVEL  ?= aqm_slice
MODES  := func shift

BUILD     := build
OUT       ?= $(BUILD)
LEVEL_DIR  = $(OUT)/$(LEVEL)
LIB_DIR   := $(BUILD)/lib

# The machine's flow and kit folders, where the caller's environment names
# none. A platform folder set in the environment is ignored, because another
# flow's set-up may leave one there that is not ASAP7.
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR     := $(PLATFORM_DIR)/lib/NLDM

export FLOW_HOME PDK_ROOT

.DEFAULT_GOAL := synth
.SECONDEXPANSION:
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Packages go first, the common one ahead of the rest.
ordered = $(filter rtl/common/aqm_pkg.sv,$(1)) \
          $(filter-out rtl/common/aqm_pkg.sv,$(filter %_pkg.sv,$(1))) \
          $(filter-out %_pkg.sv,$(1))
sources = $(call ordered,$(sort $(foreach dir,$(1),$(wildcard rtl/$(dir)/*.sv))))

RTL_aqm_slice ?= $(call sources,common slice)
RTL_aqm_admit ?= $(call sources,common admit)
RTL_aqm_top   ?= $(call sources,common slice admit top)

# The top is built with its partitions as hardened blocks.
BLOCKS_aqm_slice :=
BLOCKS_aqm_admit :=
BLOCKS_aqm_top   := aqm_slice aqm_admit

CLOCKS_aqm_slice := clk
CLOCKS_aqm_admit := clk
CLOCKS_aqm_top   := clk apb_clk

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is listed first and preferred. Synthesis maps to LVT and RVT only; the
# layout's timing repair may also change a cell to SLVT (specification,
# section 10.2), so every corner of the layout reads all three.
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SYNTH_VT    := LVT RVT
SLOW_VT     := LVT RVT SLVT
TYPICAL_VT  := LVT RVT SLVT
FAST_VT     := LVT RVT SLVT

kit_libs = $(foreach vt,$(2),$(foreach group,$(CELL_GROUPS), \
             $(firstword $(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))
unpacked = $(foreach lib,$(1),$(if $(filter %.gz,$(lib)),$(LIB_DIR)/$(notdir $(lib:.gz=)),$(lib)))

MACROS     := fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39
MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM_DIR)/$(macro).lib)

# Macros come last, because the first library sets the units.
SYNTH_LIBS   := $(call unpacked,$(call kit_libs,SS,$(SYNTH_VT))) $(MACRO_LIBS)
SLOW_LIBS    := $(call unpacked,$(call kit_libs,SS,$(SLOW_VT))) $(MACRO_LIBS)
TYPICAL_LIBS := $(call unpacked,$(call kit_libs,TT,$(TYPICAL_VT))) $(MACRO_LIBS)
FAST_LIBS    := $(call unpacked,$(call kit_libs,FF,$(FAST_VT))) $(MACRO_LIBS)

$(LIB_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

libs: $(filter $(LIB_DIR)/%,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS))

# ------------------------------------------------------------------------------
# Cells that no level may use
# ------------------------------------------------------------------------------

# Every flop must have a scan twin for the swap to SDFH, so DFFHQx4, the
# falling-edge flops, the set-reset flop and the latches are barred. The
# integrated clock gates stay, but for the DC variants.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* \
                  DHLx* DLLx* ICGx*DC*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

# The layout frees the delay cells, which the pattern *xp* bars, for hold
# repair: one gives as much delay at the fast corner as two or three BUFx2.
HOLD_CELLS := HB*xp67_ASAP7*

CHECK_SCRIPT := constraints/check_sdc.tcl

# The constraints that synthesis and layout read. The committed ones carry
# port budget version 2; the hand-off rebuilds the layouts of version 1 from
# generated copies (flow/budget_v1.py) in a build folder of their own.
SDC_DIR ?= constraints

include tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(OUT)/%/synth.v: $$(RTL_$$*) $(SDC_DIR)/%.func.sdc $(SYNTH_LIBS) $(SYNTH_SCRIPT)
	$(call synthesize,$*,$(@D))

synth: $(LEVEL_DIR)/synth.v
synth-all: $(foreach level,$(LEVELS),$(OUT)/$(level)/synth.v)

# The top's blocks are timed by views written from their own synthesis.
$(OUT)/%/view.lib: $(OUT)/%/synth.v $(SDC_DIR)/%.func.sdc $(CHECK_SCRIPT)
	$(call timing_view,$*,$(@D))

# ------------------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------------------

$(OUT)/%/check_func.txt $(OUT)/%/check_shift.txt: $(OUT)/%/synth.v \
    $(SDC_DIR)/%.func.sdc $(SDC_DIR)/%.shift.sdc $(CHECK_SCRIPT) \
    $$(foreach block,$$(BLOCKS_$$*),$(OUT)/$$(block)/view.lib)
	$(call check_constraints,$*,$(@D),func)
	$(call check_constraints,$*,$(@D),shift)

check-sdc: $(LEVEL_DIR)/check_func.txt
check-sdc-all: $(foreach level,$(LEVELS),$(OUT)/$(level)/check_func.txt)

# ------------------------------------------------------------------------------
# Equivalence of the synthesised netlist with the RTL
# ------------------------------------------------------------------------------

$(OUT)/%/equivalence/passed: $(OUT)/%/synth.v $(EQUIV_TEMPLATE) $(EQUIV_GENERATOR)
	$(call prove_equal,$*,$(OUT)/$*/synth.v,$(@D))

equivalence: $(LEVEL_DIR)/equivalence/passed
equivalence-all: $(foreach level,$(LEVELS),$(OUT)/$(level)/equivalence/passed)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

include $(wildcard checks/*.mk)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include flow/handoff.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level is rebuilt to GDS and signed off whole, one level at a time and
# the partitions first, because the top's levels check reads their runs. The
# own checks follow. Each step runs even after an earlier one failed, and the
# target fails at the end if any did. The sign-off configurations read the
# layouts from build/, so OUT keeps its default here. The top's route gate
# stays closed, so a top whose global route overflows or misses setup by far
# stops before detailed routing and fails its layout step.
SIGNOFF_CORES   ?= 4
SIGNOFF_FAILED   = $(BUILD)/signoff/failed.txt
SIGNOFF_CONFIGS ?= $(foreach level,$(LEVELS),signoff/$(level).toml)
OWN_CHECKS      := scan-shift-all fourstate-all sim-expected-failures flat-timing targets checks-cases

# The layout step builds, level by level and the partitions first, exactly
# the files that the configurations read. The top is laid out in a make of
# its own, after the partitions' views exist, so that it reads those views
# and not the abstracts of their placement.
signoff_inputs = $(PYTHON) flow/signoff_inputs.py --level $(1) $(SIGNOFF_CONFIGS)

signoff-layouts:
	@for level in $(LEVELS); do \
	  echo "layout of $$level"; \
	  inputs=$$($(call signoff_inputs,$$level)) && $(MAKE) --no-print-directory $$inputs \
	    || echo "layout of $$level" >> $(SIGNOFF_FAILED); \
	done

signoff-runs:
	$(SIGNOFF) run signoff/aqm_slice.toml -j $(SIGNOFF_CORES) --record || echo "sign-off of aqm_slice" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/aqm_admit.toml -j $(SIGNOFF_CORES) --record || echo "sign-off of aqm_admit" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/aqm_top.toml -j $(SIGNOFF_CORES) --record || echo "sign-off of aqm_top" >> $(SIGNOFF_FAILED)

signoff-checks:
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || echo "$$check" >> $(SIGNOFF_FAILED); done

# A dry run of make over an empty build folder, in an environment without
# the flow's and kit's variables, must find a rule for every file that the
# configurations read. It takes a second and needs no tool.
PLAN_LEVELS ?= $(LEVELS)
PLAN_OUT     = $(BUILD)/plan

signoff-plan:
	@rm -rf $(PLAN_OUT)
	@mkdir -p $(PLAN_OUT)
	@for level in $(PLAN_LEVELS); do \
	  inputs=$$($(call signoff_inputs,$$level) --out $(PLAN_OUT)/empty) || exit 1; \
	  env -u FLOW_HOME -u PDK_ROOT -u PLATFORM_DIR $(MAKE) --no-print-directory -n -B OUT=$(PLAN_OUT)/empty \
	    $$inputs > $(PLAN_OUT)/$$level.log 2>&1 \
	    || { grep -h "\*\*\*" $(PLAN_OUT)/$$level.log; \
	         echo "signoff-plan: FAIL $$level: make finds no way to build the files that sign-off reads"; exit 1; }; \
	  echo "signoff-plan: PASS $$level: $$(echo $$inputs | wc -w) files that sign-off reads, each with a rule"; \
	done

# The case names a file that no rule makes, so the plan must fail.
signoff-plan-cases:
	$(call expect_failure,signoff_plan_missing,^signoff-plan: FAIL aqm_slice,\
	  $(MAKE) --no-print-directory signoff-plan SIGNOFF_CONFIGS=tests/cases/signoff_plan_missing.toml \
	    PLAN_LEVELS=aqm_slice PLAN_OUT=$(CASES_DIR)/signoff_plan_missing/plan)

# A plan that fails stops make signoff at once, since no layout would build.
signoff:
	@test "$(OUT)" = "$(BUILD)" || { echo "signoff: OUT must be $(BUILD)"; false; }
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory signoff-plan
	@$(MAKE) --no-print-directory signoff-layouts
	@$(MAKE) --no-print-directory signoff-runs
	@$(MAKE) --no-print-directory signoff-checks
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:"; cat $(SIGNOFF_FAILED); false; fi
	@echo "make signoff: every level signed off and every own check passed"

.PHONY: signoff signoff-layouts signoff-runs signoff-checks signoff-plan signoff-plan-cases

clean-level:
	rm -rf $(LEVEL_DIR)

.PHONY: libs synth synth-all check-sdc check-sdc-all equivalence equivalence-all clean-level

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# CI places the slice through global placement, scan stitching and detailed
# placement (under a minute), holds that layout to its supplies, macros,
# constraints, floorplan and scan targets, proves its netlist equal to the
# RTL, and runs the early and functional sign-off checks at every level.
PYTHON      ?= python3
SIGNOFF     ?= signoff
CI_LEVEL    := aqm_slice
CI_PLACE     = $(OUT)/$(CI_LEVEL)/place
CI_DIR       = $(OUT)/ci
CI_FUNCTION ?= lock,design,bench,coverage,mutants
CI_CORES    ?= 8

$(OUT)/%/place/gate.txt: $(OUT)/%/place/5_place.odb flow/gate.tcl flow/setup.tcl
	@echo "$*: gate"
	@$(call stage_env,$*) $(PNR) -log $(@D)/gate.log flow/gate.tcl > /dev/null \
	  || { cat $@ 2> /dev/null || tail -n 30 $(@D)/gate.log; rm -f $@; false; }
	@tail -n 1 $@

$(OUT)/%/place/gate_sdc.txt: $(OUT)/%/place/gate.txt $(SDC_DIR)/%.func.sdc $(CHECK_SCRIPT)
	@echo "$*: constraint check of the placed netlist"
	@CHECK_TOP=$* CHECK_NETLIST=$(@D)/5_place.v CHECK_LIBS="$(SLOW_LIBS)" \
	CHECK_SDC=$(SDC_DIR)/$*.func.sdc CHECK_REPORT=$@.new CHECK_LOG=$(@D)/gate_sdc.log \
	$(PNR) -log $(@D)/gate_sdc.log $(CHECK_SCRIPT) > /dev/null \
	  || { cat $@.new 2> /dev/null || tail -n 30 $(@D)/gate_sdc.log; false; }
	@mv $@.new $@
	@grep -h "^check" $@

$(OUT)/%/place/equivalence/passed: $(OUT)/%/place/gate.txt $(OUT)/%/synth.v $(EQUIV_TEMPLATE) $(EQUIV_GENERATOR)
	$(call prove_equal,$*,$(OUT)/$*/place/5_place.v,$(@D))

ci-model:
	$(PYTHON) -m pytest -q model/tests

# The functional runs need no layout, so they run beside the layout lane.
# The top's run, whose mutants take longest, gets the most cores.
CI_CORES_aqm_slice ?= 4
CI_CORES_aqm_admit ?= 4
CI_CORES_aqm_top   ?= 7

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION) --out $(CI_DIR)/$*.function -j $(CI_CORES_$*)

ci-function: $(foreach level,$(LEVELS),ci-function-$(level))

ci-layout: $(CI_PLACE)/gate_sdc.txt $(CI_PLACE)/check.txt

ci-equivalence: $(CI_PLACE)/equivalence/passed

ci-early-$(CI_LEVEL): $(CI_PLACE)/gate.txt
	$(SIGNOFF) run signoff/$(CI_LEVEL).toml --early $(CI_PLACE)/5_place.def --out $(CI_DIR)/$(CI_LEVEL).early

ci-early-aqm_admit ci-early-aqm_top: ci-early-%: $(OUT)/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(OUT)/$*/synth.v --out $(CI_DIR)/$*.early

ci-early: $(foreach level,$(LEVELS),ci-early-$(level))

# Three lanes side by side: the top's functional run, the partitions'
# functional runs one after the other, and the model, layout, equivalence
# and early runs. Each lane's output is printed whole when it ends.
ci-lane-top: ci-function-aqm_top

ci-lane-partitions:
	$(MAKE) --no-print-directory ci-function-aqm_slice
	$(MAKE) --no-print-directory ci-function-aqm_admit

ci-lane-build:
	$(MAKE) --no-print-directory signoff-plan signoff-plan-cases
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory ci-layout ci-equivalence
	$(MAKE) --no-print-directory -j 3 ci-early

ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-lane-top ci-lane-partitions ci-lane-build

.PHONY: ci ci-model ci-function ci-layout ci-equivalence ci-early ci-lane-top ci-lane-partitions ci-lane-build
