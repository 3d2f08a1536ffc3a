# ==============================================================================
# handoff.mk
# Hand-off views of every level
# ==============================================================================

HANDOFF         = $(OUT)/handoff
HANDOFF_WORK    = $(OUT)/handoff_work
HANDOFF_FAILED  = $(HANDOFF_WORK)/failed.txt
HANDOFF_RUN    ?= handoff

# ------------------------------------------------------------------------------
# Layouts and views
# ------------------------------------------------------------------------------

# Every level is built to its final database and views, the partitions
# first, because the top reads their views. As in make signoff, the top's
# route gate stays closed, so the hand-off comes from the layouts that
# make signoff signs. A level that fails is written down, and the views
# step then finds its files missing.
handoff-layouts:
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory final views LEVEL=aqm_slice || echo "layout of aqm_slice failed" >> $(HANDOFF_FAILED)
	$(MAKE) --no-print-directory final views LEVEL=aqm_admit || echo "layout of aqm_admit failed" >> $(HANDOFF_FAILED)
	$(MAKE) --no-print-directory final views LEVEL=aqm_top || echo "layout of aqm_top failed" >> $(HANDOFF_FAILED)

# The first flat run times layouts of budget version 1. They are rebuilt from
# this checkout in a build folder of their own, with the constraints of
# version 1 that flow/budget_v1.py writes from the committed ones, and
# differ from the layouts of the commits that the first flat run timed when
# the budgets were set (flat timing record, section 2). The top's own
# constraints are the same in both versions, and the flat run needs no view
# of the top. Around the partitions of version 1 the top's global route
# overflows by 98 tracks and stops at the route gate, so this top is routed
# as a first full pass with the gate open (flat timing record, section 9),
# as the top of the first flat run was.
BUDGET_V1_OUT = $(BUILD)/budget_v1
BUDGET_V1_SDC = $(BUDGET_V1_OUT)/constraints
budget_v1_make = $(MAKE) --no-print-directory OUT=$(BUDGET_V1_OUT) SDC_DIR=$(BUDGET_V1_SDC)

budget-v1-constraints:
	@$(PYTHON) flow/budget_v1.py --from constraints --to $(BUDGET_V1_SDC)

budget-v1-layouts: budget-v1-constraints
	@mkdir -p $(HANDOFF_WORK)
	$(budget_v1_make) final views LEVEL=aqm_slice || echo "budget version 1: layout of aqm_slice failed" >> $(HANDOFF_FAILED)
	$(budget_v1_make) final views LEVEL=aqm_admit || echo "budget version 1: layout of aqm_admit failed" >> $(HANDOFF_FAILED)
	$(budget_v1_make) final LEVEL=aqm_top ROUTE_GATE=open ROUTE_END_ITER=64 \
	  || echo "budget version 1: layout of aqm_top failed" >> $(HANDOFF_FAILED)

# ------------------------------------------------------------------------------
# Flat timing runs
# ------------------------------------------------------------------------------

# Each flat run reads a sign-off run folder's layout (layout/final.v,
# parasitics/SS.spef and FF.spef), here links to a build's final netlist and
# parasitics. The kit's one set of extraction rules serves both corners. The
# first run times the layouts of budget version 1, the second those of
# version 2, which make signoff signs.
FLAT_FIRST_ROOT  = $(HANDOFF_WORK)/flat_first/runs
FLAT_SECOND_ROOT = $(HANDOFF_WORK)/flat_second/runs
$(foreach level,$(LEVELS),$(eval FLAT_FIRST_RUN_$(level) = $(FLAT_FIRST_ROOT)/$(level)))
$(foreach level,$(LEVELS),$(eval FLAT_SECOND_RUN_$(level) = $(FLAT_SECOND_ROOT)/$(level)))

# $(call flat_links,ROOT,BUILD)
define flat_links
for level in $(LEVELS); do \
  mkdir -p $(1)/$$level/layout $(1)/$$level/parasitics; \
  ln -sfn $(abspath $(2))/$$level/final.v $(1)/$$level/layout/final.v; \
  for corner in $(FLAT_CORNERS); do \
    ln -sfn $(abspath $(2))/$$level/final.spef $(1)/$$level/parasitics/$$corner.spef; \
  done; \
done
endef

# $(call handoff_flat_run,NAME,PREFIX), the runs named by PREFIX_RUN_LEVEL
handoff_flat_run = $(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(HANDOFF_WORK)/flat_$(1) \
  $(foreach level,$(LEVELS),FLAT_RUN_$(level)=$(abspath $($(2)_RUN_$(level)))) \
  > $(HANDOFF_WORK)/flat_$(1).log 2>&1

# A run whose slack fails is still a report. The views step judges whether
# each report was built on all its inputs.
handoff-flat:
	@mkdir -p $(HANDOFF_WORK)
	@$(call flat_links,$(FLAT_FIRST_ROOT),$(BUDGET_V1_OUT))
	@$(call flat_links,$(FLAT_SECOND_ROOT),$(OUT))
	@echo "flat run first, budget version 1"
	@$(call handoff_flat_run,first,FLAT_FIRST) || true
	@echo "flat run second, budget version 2"
	@$(call handoff_flat_run,second,FLAT_SECOND) || true

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------

handoff-views:
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/handoff.py --build $(OUT) --out $(HANDOFF) \
	  --levels "$(LEVELS)" --corners "$(VIEW_CORNERS)" --modes "$(MODES)" \
	  --budgets "constraints/budgets_v1.rst constraints/budgets_v2.rst" \
	  --budget-constraints version_1=$(BUDGET_V1_SDC) --budget-constraints version_2=constraints \
	  --flat first=$(HANDOFF_WORK)/flat_first --flat second=$(HANDOFF_WORK)/flat_second \
	  --flat-reports "$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))" \
	  --run $(HANDOFF_RUN) --failed $(HANDOFF_FAILED)

# The hand-off is rebuilt whole, so that no file of an earlier one stays.
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-layouts
	@$(MAKE) --no-print-directory budget-v1-layouts
	@$(MAKE) --no-print-directory handoff-flat
	@$(MAKE) --no-print-directory handoff-views

.PHONY: handoff handoff-layouts budget-v1-constraints budget-v1-layouts handoff-flat handoff-views
