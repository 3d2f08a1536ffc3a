# ==============================================================================
# sim.mk
# Scan shift and four-state reset simulations
# ==============================================================================

SIM_CHECKS ?= $(BUILD)/checks_sim

# Each level's final netlist and its chain plan are read from here.
SIM_SOURCE ?= $(OUT)

SCAN_SHIFT := checks/scan_shift
FOURSTATE  := checks/fourstate

final_netlist  = $(SIM_SOURCE)/$(1)/final.v
chain_plan     = $(SIM_SOURCE)/$(1)/place/scan_chains.json
level_netlists = $(foreach block,$(BLOCKS_$(1)),$(call final_netlist,$(block))) $(call final_netlist,$(1))
bench_name     = fourstate_$(patsubst aqm_%,%,$(1))_tb

# A placed netlist stands in for a final one while a level has no route,
# as in make scan-shift-aqm_top SIM_SOURCE=$(SIM_CHECKS)/placed.
PLACED_SOURCE ?= $(OUT)

$(SIM_CHECKS)/placed/%/final.v: $(PLACED_SOURCE)/%/place/5_place.odb $(PLACED_SOURCE)/%/place/scan_chains.json \
    $(SCAN_SHIFT)/placed_netlist.tcl
	@mkdir -p $(@D)/place
	@NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -log $(@D)/placed_netlist.log $(SCAN_SHIFT)/placed_netlist.tcl > /dev/null \
	  || { tail -n 20 $(@D)/placed_netlist.log; false; }
	@cp $(PLACED_SOURCE)/$*/place/scan_chains.json $(@D)/place/scan_chains.json

placed-netlists: $(foreach level,$(LEVELS),$(SIM_CHECKS)/placed/$(level)/final.v)

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

CELL_MODELS  := $(SIM_CHECKS)/kit_cells.v
MACRO_MODELS := $(sort $(wildcard models/fake*.sv))
RTL_MODELS   := $(sort $(wildcard models/*.sv))

$(CELL_MODELS): $(SCAN_SHIFT)/kit_cells.py
	@mkdir -p $(@D)
	@$(PYTHON) $< $(PLATFORM_DIR) $@

# A missing input is written into the report as a failure.
define require_files
@mkdir -p $(2)
@missing=0; for file in $(1); do \
  [ -f $$file ] || { echo "FAIL $(3): no $$file" >> $(2)/report.txt; missing=1; }; \
done; [ $$missing = 0 ] || { cat $(2)/report.txt; false; }
endef

# ------------------------------------------------------------------------------
# Scan shift: $(call scan_shift_run,LEVEL,NETLIST,DIR,JUDGE_FLAGS)
# ------------------------------------------------------------------------------

# The chains are traced in the netlist and held to the plan, then every
# chain of the level is flushed at once in shift mode. The top links the
# partitions' netlists, so chains 0 to 5 run through them.
define scan_shift_run
$(call require_files,$(2) $(call chain_plan,$(1)) $(foreach block,$(BLOCKS_$(1)),\
  $(call final_netlist,$(block)) $(call chain_plan,$(block))),$(3),scan shift $(1))
@$(PYTHON) $(SCAN_SHIFT)/scan_shift.py prepare $(1) --netlist $(2) --plan $(call chain_plan,$(1)) \
  $(foreach block,$(BLOCKS_$(1)),--block $(block)=$(call final_netlist,$(block)) \
  --block-plan $(block)=$(call chain_plan,$(block))) --out $(3) > $(3)/prepare.log 2>&1 \
  || { cat $(3)/prepare.log; echo "FAIL scan shift $(1): the chains could not be read" | tee $(3)/report.txt; false; }
@printf "%s\n" $(CELL_MODELS) $(MACRO_MODELS) $(foreach block,$(BLOCKS_$(1)),$(call final_netlist,$(block))) \
  $(2) $(SCAN_SHIFT)/scan_chain_check.sv $(3)/scan_shift_tb.sv > $(3)/files.f
@$(call simulate,$(3)/files.f,scan_shift_tb,$(3)/sim.log,netlist)
@$(PYTHON) $(SCAN_SHIFT)/scan_shift.py judge $(1) --out $(3) --log $(3)/sim.log --report $(3)/report.txt $(4)
endef

define scan_shift_level
scan-shift-$(1): $(CELL_MODELS)
	@echo "scan shift of $(1)"
	@rm -rf $(SIM_CHECKS)/scan_shift/$(1)
	$$(call scan_shift_run,$(1),$(call final_netlist,$(1)),$(SIM_CHECKS)/scan_shift/$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_level,$(level))))

# Expected failure: the slice with two scan inputs swapped must fail.
BROKEN_DIR := $(SIM_CHECKS)/scan_shift_broken

scan-shift-broken: $(CELL_MODELS)
	@echo "scan shift of a broken copy of aqm_slice, which must fail"
	@rm -rf $(BROKEN_DIR)
	$(call require_files,$(call final_netlist,aqm_slice) $(call chain_plan,aqm_slice),$(BROKEN_DIR),scan shift broken copy)
	@$(PYTHON) $(SCAN_SHIFT)/break_chain.py $(call final_netlist,aqm_slice) $(call chain_plan,aqm_slice) \
	  $(BROKEN_DIR)/aqm_slice.v > $(BROKEN_DIR)/break.log 2>&1 \
	  || { cat $(BROKEN_DIR)/break.log; echo "FAIL scan shift broken copy: not written" | tee $(BROKEN_DIR)/report.txt; false; }
	@cat $(BROKEN_DIR)/break.log
	$(call scan_shift_run,aqm_slice,$(BROKEN_DIR)/aqm_slice.v,$(BROKEN_DIR),--expect-failure)

# ------------------------------------------------------------------------------
# Four-state reset: $(call fourstate_run,LEVEL,KIND,FILES,DIR,JUDGE_FLAGS)
# ------------------------------------------------------------------------------

# Every register starts unknown. The bench resets at the minimum lengths and
# judges the control outputs in every cycle after the first reset.
define fourstate_run
$(call require_files,$(3),$(4),fourstate $(1) $(2))
@printf "%s\n" $(3) > $(4)/files.f
@$(call simulate,$(4)/files.f,$(call bench_name,$(1)),$(4)/sim.log,$(2))
@$(PYTHON) $(FOURSTATE)/fourstate.py "$(1) $(2)" --log $(4)/sim.log --report $(4)/report.txt $(5)
endef

fourstate_rtl_files     = $(RTL_MODELS) $(RTL_$(1)) $(FOURSTATE)/fourstate_watch.sv $(FOURSTATE)/$(call bench_name,$(1)).sv
fourstate_netlist_files = $(CELL_MODELS) $(MACRO_MODELS) $(call level_netlists,$(1)) \
                          $(FOURSTATE)/fourstate_watch.sv $(FOURSTATE)/$(call bench_name,$(1)).sv

define fourstate_level
fourstate-rtl-$(1):
	@echo "four-state reset of $(1), RTL"
	@rm -rf $(SIM_CHECKS)/fourstate/$(1)/rtl
	$$(call fourstate_run,$(1),rtl,$$(call fourstate_rtl_files,$(1)),$(SIM_CHECKS)/fourstate/$(1)/rtl)

fourstate-netlist-$(1): $(CELL_MODELS)
	@echo "four-state reset of $(1), final netlist"
	@rm -rf $(SIM_CHECKS)/fourstate/$(1)/netlist
	$$(call fourstate_run,$(1),netlist,$$(call fourstate_netlist_files,$(1)),$(SIM_CHECKS)/fourstate/$(1)/netlist)

# Both runs go ahead when the first fails, and the report holds both.
fourstate-$(1):
	@status=0; \
	$$(MAKE) --no-print-directory fourstate-rtl-$(1) || status=1; \
	$$(MAKE) --no-print-directory fourstate-netlist-$(1) || status=1; \
	cat $(SIM_CHECKS)/fourstate/$(1)/rtl/report.txt $(SIM_CHECKS)/fourstate/$(1)/netlist/report.txt \
	  > $(SIM_CHECKS)/fourstate/$(1)/report.txt 2> /dev/null; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call fourstate_level,$(level))))

# Expected failure: the slice with the skid register's reset taken out must
# show an unknown ready.
UNRESET_DIR      := $(SIM_CHECKS)/fourstate_unreset
UNRESET_SOURCE   := rtl/slice/aqm_slice_input.sv
UNRESET_REGISTER := skid_valid
UNRESET_COPY     := $(UNRESET_DIR)/$(notdir $(UNRESET_SOURCE))

fourstate-unreset:
	@echo "four-state reset of aqm_slice with $(UNRESET_REGISTER) left unreset, which must fail"
	@rm -rf $(UNRESET_DIR)
	@mkdir -p $(UNRESET_DIR)
	@$(PYTHON) $(FOURSTATE)/unreset.py $(UNRESET_SOURCE) $(UNRESET_REGISTER) $(UNRESET_COPY) \
	  || { echo "FAIL fourstate unreset copy: not written" | tee $(UNRESET_DIR)/report.txt; false; }
	$(call fourstate_run,aqm_slice,rtl,$(subst $(UNRESET_SOURCE),$(UNRESET_COPY),$(call fourstate_rtl_files,aqm_slice)),$(UNRESET_DIR),--expect-failure)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

scan-shift-all: $(foreach level,$(LEVELS),scan-shift-$(level))
fourstate-all: $(foreach level,$(LEVELS),fourstate-$(level))
sim-expected-failures: scan-shift-broken fourstate-unreset
sim-checks: scan-shift-all fourstate-all sim-expected-failures

.PHONY: placed-netlists scan-shift-all fourstate-all sim-expected-failures sim-checks scan-shift-broken fourstate-unreset \
        $(foreach level,$(LEVELS),scan-shift-$(level) fourstate-$(level) fourstate-rtl-$(level) fourstate-netlist-$(level))
