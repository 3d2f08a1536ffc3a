# ==============================================================================
# targets.mk
# Flat timing and the targets that sign-off leaves out
# ==============================================================================

CHECKS_OUT   ?= $(OUT)/checks
SIGNOFF_RUNS ?= $(BUILD)/signoff
FLAT_THREADS ?= 2

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

FLAT_TOP     ?= aqm_top
FLAT_LEVELS  ?= aqm_top aqm_slice aqm_admit
FLAT_MODES   ?= $(MODES)
FLAT_CORNERS ?= SS FF
FLAT_DIR      = $(CHECKS_OUT)/flat

$(foreach level,$(LEVELS),$(eval FLAT_RUN_$(level) ?= $(SIGNOFF_RUNS)/$(level)))
$(foreach mode,$(MODES),$(eval FLAT_SDC_$(mode) ?= constraints/$$(FLAT_TOP).$(mode).sdc))

# Every threshold voltage is read, so that a cell that repair swapped is found.
FLAT_VT := LVT RVT SLVT

# The integrated clock gate's output arcs hold a condition on ENA and SE. The
# timer passes no clock edge through a gate whose enable is held at 1, which
# scan_en is in shift, so the registers behind it would go untimed. The copies
# drop that condition on the GCLK arcs only.
$(CHECKS_OUT)/lib/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/^[ \t]*pin[ \t]*\(/ { gclk = ($$0 ~ /\(GCLK\)/) } \
	  /^[ \t]*timing[ \t]*\(/ { timing = 1 } \
	  /^[ \t]*(internal_power|pin)[ \t]*\(/ { timing = 0 } \
	  gclk && timing && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { print ""; next } \
	  { print }' $< > $@.new
	@mv $@.new $@

flat_libs = $(foreach lib,$(call kit_libs,$(1),$(FLAT_VT)), \
              $(if $(findstring _SEQ_,$(lib)),$(CHECKS_OUT)/lib/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)

flat_runs = $(foreach level,$(FLAT_LEVELS),$(level) $(FLAT_RUN_$(level)))

# $(call flat_session,MODE,CORNER)
define flat_session
$(FLAT_DIR)/$(1)_$(2).txt: FORCE checks/flat_timing.tcl $(call flat_libs,$(2))
	@mkdir -p $$(@D)
	@echo "flat timing, $(1) mode, $(2)"
	@FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_RUNS="$(flat_runs)" FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC="$(FLAT_SDC_$(1))" \
	FLAT_REPORT=$$@.new FLAT_PATHS=$(FLAT_DIR)/$(1)_$(2).paths $(PNR) checks/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	status=$$$$?; touch $$@.new; \
	grep -q "^flat $(1) $(2) \(PASS\|FAIL\)" $$@.new \
	  || echo "flat $(1) $(2) FAIL (the timer ended with $$$$status and no verdict, see $(FLAT_DIR)/$(1)_$(2).log)" >> $$@.new
	@mv $$@.new $$@
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

# Sessions run one after another, each with its own corner loaded.
flat-timing:
	@for report in $(FLAT_REPORTS); do $(MAKE) --no-print-directory $$report || exit 1; done
	@grep -h "WNS\|crossing\|FAIL" $(FLAT_REPORTS)
	@! grep -L "^flat \S* \S* PASS" $(FLAT_REPORTS) | grep -q .

.PHONY: flat-timing

# ------------------------------------------------------------------------------
# Targets that sign-off leaves out
# ------------------------------------------------------------------------------

TARGETS_ARGS ?=

targets:
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/targets.py --build $(OUT) --signoff $(SIGNOFF_RUNS) $(TARGETS_ARGS)

.PHONY: targets
