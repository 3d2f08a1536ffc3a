# ==============================================================================
# tools.mk
# How each tool of the flow is invoked
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands and thread counts
# ------------------------------------------------------------------------------

# Results do not depend on the thread count, but run times and memory do.
SYNTH_THREADS := 4
PNR_THREADS   := 4
SIM_THREADS   := 4
EQUIV_THREADS := 4

SYNTH        := gatesyn
PNR          := laypnr -threads $(PNR_THREADS) -no_splash -exit
SIM          := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_VERILATE := poppy verilate -j $(SIM_THREADS)
EQUIV        := eqcheck

# The router draws no pictures, so the open layout viewer saves them.
LAYOUT_VIEWER := openroad -no_splash -exit

# Markers are drawn only in the viewer's window mode, offscreen.
LAYOUT_VIEWER_GUI := openroad -gui -no_splash

# The layout stages source this file after each read of the constraints.
PNR_CONSTRAINTS_HOOK := tools/hooks/pnr_constraints.tcl

# The views step reads timing through this file, as sign-off reads it.
PNR_SIGNOFF_READING  := tools/hooks/signoff_reading.tcl

SYNTH_SCRIPT    := tools/synth.tcl
EQUIV_TEMPLATE  := tools/equivalence.yaml.in
EQUIV_GENERATOR := tools/equivalence_job.py

# Time allowed for one proof, in seconds
EQUIV_WALL := 3600

# ------------------------------------------------------------------------------
# Synthesis: $(call synthesize,LEVEL,DIR)
# ------------------------------------------------------------------------------

define synthesize
@mkdir -p $(2)
@echo "synthesis of $(1) into $(2)"
@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(SDC_DIR)/$(1).func.sdc \
SYNTH_RTL="$(RTL_$(1))" SYNTH_BLOCKS="$(BLOCKS_$(1))" \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
SYNTH_THREADS=$(SYNTH_THREADS) \
$(SYNTH) --run-record $(2)/synth.run.json $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; false; }
@grep -h "FLOW-040\|PROOF-001" $(2)/synth.log || true
endef

# ------------------------------------------------------------------------------
# Timer: $(call check_constraints,LEVEL,DIR,MODE), $(call timing_view,LEVEL,DIR)
# ------------------------------------------------------------------------------

check_env = CHECK_TOP=$(1) CHECK_NETLIST=$(2)/synth.v \
            CHECK_LIBS="$(SLOW_LIBS) $(foreach block,$(BLOCKS_$(1)),$(OUT)/$(block)/view.lib)"

define check_constraints
@echo "constraint check of $(1), $(3) mode"
@$(check_env) CHECK_SDC=$(SDC_DIR)/$(1).$(3).sdc CHECK_REPORT=$(2)/check_$(3).txt \
CHECK_LOG=$(2)/check_$(3).log \
$(PNR) -log $(2)/check_$(3).log $(CHECK_SCRIPT) > /dev/null \
  || { cat $(2)/check_$(3).txt 2> /dev/null || tail -n 30 $(2)/check_$(3).log; false; }
@grep -h "^check" $(2)/check_$(3).txt
endef

define timing_view
@echo "timing view of $(1)"
@$(check_env) CHECK_SDC=$(SDC_DIR)/$(1).func.sdc CHECK_VIEW=$(2)/view.lib \
CHECK_REPORT=$(2)/view.txt \
$(PNR) -log $(2)/view.log $(CHECK_SCRIPT) > /dev/null \
  || { tail -n 30 $(2)/view.log; false; }
endef

# ------------------------------------------------------------------------------
# Equivalence: $(call prove_equal,LEVEL,NETLIST,DIR)
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. Scan outputs are taken off
# both designs and scan_en is held at 0. Only exit 0 passes. Where the paired
# job gives no answer (exit 2), the settled job with free registers is run,
# and its verdict is the one that counts.
define prove_equal
@echo "equivalence of $(2) with the RTL of $(1)"
@rm -rf $(3)
@mkdir -p $(3)/in
@$(SYNTH) ref --top $(1) $(foreach block,$(BLOCKS_$(1)),--blackbox $(block)) \
  $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(RTL_$(1)) > $(3)/ref.log 2>&1 \
  || { tail -n 30 $(3)/ref.log; false; }
@python3 $(EQUIV_GENERATOR) --template $(EQUIV_TEMPLATE) --top $(1) \
  --netlist $(2) --stages $(OUT)/$(1)/stages --folder $(3) \
  --clocks "$(CLOCKS_$(1))" --libs "$(SLOW_LIBS)" --remove-port scan_out \
  --constant scan_en=0 --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL)
@cd "$$(realpath $(3))" && { $(EQUIV) --config paired.yaml > paired.log 2>&1; \
  status=$$?; grep -h "Verdict" paired.log; \
  if [ $$status -eq 2 ]; then \
    $(EQUIV) --config settled.yaml > settled.log 2>&1; \
    status=$$?; grep -h "Verdict" settled.log; \
  fi; [ $$status -eq 0 ]; }
@touch $(3)/passed
endef

# The checker's own name for the targets
eqcheck: equivalence
eqcheck-all: equivalence-all

.PHONY: eqcheck eqcheck-all

# ------------------------------------------------------------------------------
# Own sign-off simulations: $(call simulate,FILES,TOP,LOG,KIND)
# ------------------------------------------------------------------------------

# KIND is rtl or netlist. The netlists run with the kit's cell models at zero
# delay, so their timing paths and checks are left out. A simulator that
# fails leaves its exit code in the log, where the judging step finds no
# result and fails the check.
CHECK_SIM_THREADS  := 2
CHECK_SIM          := poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS)
CHECK_SIM_SEED     ?= 1
CHECK_SIM_rtl      :=
CHECK_SIM_netlist  := -nospecify

define simulate
$(CHECK_SIM) $(CHECK_SIM_$(4)) -f $(1) --top $(2) --seed $(CHECK_SIM_SEED) > $(3) 2>&1 \
  || echo "simulator exit $$?" >> $(3)
endef
