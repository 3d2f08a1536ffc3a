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

# ------------------------------------------------------------------------------
# Flat timing runs
# ------------------------------------------------------------------------------

# The first flat run timed the layouts of budget version 1, whose netlists
# and parasitics came from older commits. Its inputs are named in the layout
# of a sign-off run folder (layout/final.v, parasitics/SS.spef and FF.spef),
# as in its run record. A clean checkout has none, so that run is reported
# missing until they are given.
FLAT_FIRST_ROOT ?= $(BUILD)/flat_first
$(foreach level,$(LEVELS),$(eval FLAT_FIRST_RUN_$(level) ?= $(FLAT_FIRST_ROOT)/$(level)))

# The second flat run times the handed-off netlists and parasitics of this
# checkout's layouts, which use budget version 2. The kit's one set of
# extraction rules serves both corners.
FLAT_SECOND_ROOT = $(HANDOFF_WORK)/flat_second/runs
$(foreach level,$(LEVELS),$(eval FLAT_SECOND_RUN_$(level) = $(FLAT_SECOND_ROOT)/$(level)))

# $(call handoff_flat_run,NAME,PREFIX), the runs named by PREFIX_RUN_LEVEL
handoff_flat_run = $(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(HANDOFF_WORK)/flat_$(1) \
  $(foreach level,$(LEVELS),FLAT_RUN_$(level)=$(abspath $($(2)_RUN_$(level)))) \
  > $(HANDOFF_WORK)/flat_$(1).log 2>&1

# A run whose slack fails is still a report. The views step judges whether
# each report was built on all its inputs.
handoff-flat:
	@mkdir -p $(HANDOFF_WORK)
	@for level in $(LEVELS); do \
	  mkdir -p $(FLAT_SECOND_ROOT)/$$level/layout $(FLAT_SECOND_ROOT)/$$level/parasitics; \
	  ln -sfn $(abspath $(OUT))/$$level/final.v $(FLAT_SECOND_ROOT)/$$level/layout/final.v; \
	  for corner in $(FLAT_CORNERS); do \
	    ln -sfn $(abspath $(OUT))/$$level/final.spef $(FLAT_SECOND_ROOT)/$$level/parasitics/$$corner.spef; \
	  done; \
	done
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
	  --flat first=$(HANDOFF_WORK)/flat_first --flat second=$(HANDOFF_WORK)/flat_second \
	  --flat-reports "$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))" \
	  --run $(HANDOFF_RUN) --failed $(HANDOFF_FAILED)

# The hand-off is rebuilt whole, so that no file of an earlier one stays.
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-layouts
	@$(MAKE) --no-print-directory handoff-flat
	@$(MAKE) --no-print-directory handoff-views

.PHONY: handoff handoff-layouts handoff-flat handoff-views
