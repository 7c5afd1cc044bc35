# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
SIGNOFF_BUILD ?= build/signoff
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# Views of a level as view=file=source, the SPEF from that level's sign-off run
handoff_spef = $(foreach corner,$(HANDOFF_CORNERS),spef_$(word 1,$(subst :, ,$(corner)))=$(1)_$(word 1,$(subst :, ,$(corner))).spef=$(SIGNOFF_BUILD)/$(1)/parasitics/$(word 2,$(subst :, ,$(corner))).spef)

HANDOFF_CORE_VIEWS = gds=serval_core.gds=$(CORE_BUILD)/final.gds \
  lef=serval_core.lef=$(CORE_ABSTRACT)/serval_core.lef \
  $(foreach corner,slow typ fast,lib_$(corner)=serval_core_$(corner).lib=$(CORE_ABSTRACT)/serval_core_$(corner).lib) \
  netlist=serval_core.v=$(CORE_BUILD)/final.v \
  $(call handoff_spef,serval_core) \
  sdc_func=serval_core.func.sdc=constraints/serval_core.func.sdc \
  sdc_shift=serval_core.shift.sdc=constraints/serval_core.shift.sdc

HANDOFF_CHIP_VIEWS = gds=serval_chip.gds=$(CHIP_BUILD)/final.gds \
  netlist=serval_chip.v=$(CHIP_BUILD)/final.v \
  $(call handoff_spef,serval_chip) \
  sdc_func=serval_chip.func.sdc=constraints/serval_chip.func.sdc \
  sdc_shift=serval_chip.shift.sdc=constraints/serval_chip.shift.sdc

.PHONY: handoff handoff-bad

# Copy every view of both levels with a manifest, and fail on any view that is missing
# The views are read but not made here, so that collecting them never starts a flow.
handoff:
	@status=0; \
	python3 flow/handoff.py serval_core $(HANDOFF_DIR)/serval_core $(HANDOFF_CORE_VIEWS) || status=1; \
	python3 flow/handoff.py serval_chip $(HANDOFF_DIR)/serval_chip $(HANDOFF_CHIP_VIEWS) || status=1; \
	test $$status -eq 0

# Collect the core from a build without its fast SPEF, which must fail and name that view
handoff-bad:
	@mkdir -p $(HANDOFF_DIR)/bad && echo "handoff-bad: collecting serval_core without its fast SPEF"
	@if python3 flow/handoff.py serval_core $(HANDOFF_DIR)/bad/serval_core \
	  $(subst $(SIGNOFF_BUILD)/serval_core/parasitics/fast_1p32V_m40C.spef,$(HANDOFF_DIR)/bad/no_such.spef,$(HANDOFF_CORE_VIEWS)) \
	  > $(HANDOFF_DIR)/bad/handoff.log 2>&1; then \
	  echo "handoff-bad: FAIL, the collection passed without a view, see $(HANDOFF_DIR)/bad/handoff.log"; exit 1; fi
	@grep -E '^handoff: serval_core: spef_fast missing' $(HANDOFF_DIR)/bad/handoff.log && \
	  test ! -e $(HANDOFF_DIR)/bad/serval_core || \
	  { echo "handoff-bad: FAIL, the collection failed for another reason, see $(HANDOFF_DIR)/bad/handoff.log"; exit 1; }
	@echo "handoff-bad: PASS, the collection failed as it must"
