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

# ------------------------------------------------------------------------------
# Bad inputs that each check must refuse
# ------------------------------------------------------------------------------

CASES_DIR   = $(CHECKS_OUT)/cases
CASE_INPUTS = tests/cases
TARGETS_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) checks/targets.py

# A case passes only when the check exits with a failure and prints the
# expected line. $(call expect_failure,NAME,PATTERN,COMMAND)
define expect_failure
@mkdir -p $(CASES_DIR)
@echo "case $(1)"
@$(3) > $(CASES_DIR)/$(1).txt 2>&1; status=$$?; \
  grep -E "$(2)" $(CASES_DIR)/$(1).txt | sed 's/^/  /'; \
  if [ $$status -eq 0 ]; then echo "case $(1): the check passed a bad input"; exit 1; fi; \
  grep -qE "$(2)" $(CASES_DIR)/$(1).txt || { echo "case $(1): the check failed, but not as expected"; \
    cat $(CASES_DIR)/$(1).txt; exit 1; }
endef

targets-cases:
	$(call expect_failure,targets_slvt,^FAIL  slvt:aqm_slice .* 37.5%,\
	  $(TARGETS_RUN) --top aqm_slice --partitions --build $(CASE_INPUTS)/targets_slvt --targets slvt)
	$(call expect_failure,targets_channel,^FAIL  channels:aqm_top .* widest 14.00 um,\
	  $(TARGETS_RUN) --build $(CASE_INPUTS)/targets_channel --targets channels)
	$(call expect_failure,targets_utilization,^FAIL  utilization:aqm_slice .* start 30.6%,\
	  $(TARGETS_RUN) --top aqm_slice --partitions --build $(CASE_INPUTS)/targets_utilization --targets utilization)
	$(call expect_failure,targets_ir,^FAIL  ir:aqm_top\+aqm_slice .* 3.10% on VDD|^FAIL  ir:aqm_top\+aqm_admit .* not judged,\
	  $(TARGETS_RUN) --signoff $(CASE_INPUTS)/targets_ir/signoff --targets ir)
	@grep -qE "^FAIL  ir:aqm_top\+aqm_admit .* not judged" $(CASES_DIR)/targets_ir.txt
	$(call expect_failure,targets_clock_slew,^FAIL  clock_slew .* -clock_path,\
	  $(TARGETS_RUN) --sdc $(CASE_INPUTS)/targets_clock_slew.sdc --targets clock_slew)
	$(call expect_failure,targets_missing,^FAIL .* not judged: missing layout,\
	  $(TARGETS_RUN) --build $(CASES_DIR)/no_build --signoff $(CASES_DIR)/no_build)

# The flat cases time the slice alone, from its own sign-off run.
FLAT_CASE_RUN ?= $(FLAT_RUN_aqm_slice)
flat_case = $(MAKE) --no-print-directory flat-timing FLAT_TOP=aqm_slice FLAT_LEVELS=aqm_slice \
            FLAT_MODES=func FLAT_CORNERS=SS CHECKS_OUT=$(CASES_DIR)/$(1) $(2)

# The parasitics of the annotation case hold a SPEF header and no net.
$(CASES_DIR)/empty_spef/parasitics/SS.spef: FORCE
	@mkdir -p $(@D) $(CASES_DIR)/empty_spef/layout
	@ln -sfn $(abspath $(FLAT_CASE_RUN))/layout/final.v $(CASES_DIR)/empty_spef/layout/final.v
	@printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "aqm_slice"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	  '*VERSION ""' '*DESIGN_FLOW ""' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	  '*T_UNIT 1 NS' '*C_UNIT 1 PF' '*R_UNIT 1 OHM' '*L_UNIT 1 HENRY' > $@

flat-timing-cases: $(CASES_DIR)/empty_spef/parasitics/SS.spef
	$(call expect_failure,flat_missing,^FAIL missing netlist,\
	  $(call flat_case,flat_missing,FLAT_RUN_aqm_slice=$(CASES_DIR)/no_run))
	$(call expect_failure,flat_annotation,^FAIL [0-9]+ loaded drivers in aqm_slice have no parasitics,\
	  $(call flat_case,flat_annotation,FLAT_RUN_aqm_slice=$(CASES_DIR)/empty_spef))
	$(call expect_failure,flat_slack,^FAIL setup slack -,\
	  $(call flat_case,flat_slack,FLAT_RUN_aqm_slice=$(FLAT_CASE_RUN) FLAT_SDC_func=$(CASE_INPUTS)/targets_flat_tight.sdc))

checks-cases: targets-cases flat-timing-cases

.PHONY: targets-cases flat-timing-cases checks-cases
