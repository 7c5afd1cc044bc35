# Project checks of targets that sign-off does not measure

CHECKS_BUILD ?= build/checks
CORE_FINAL_ODB ?= build/core/final.odb
CORE_FINAL_V ?= build/core/final.v
CORE_SPEF_SLOW ?= build/core/route/reports/final_slow.spef
CORE_SPEF_TYP ?= build/core/route/reports/final_typ.spef
CORE_SPEF_FAST ?= build/core/route/reports/final_fast.spef
CORE_SPEF ?= $(CORE_SPEF_TYP)
CORE_CHECK_SDC ?= constraints/serval_core.func.sdc
CORE_SIGNOFF_REPORT ?= build/signoff/serval_core/report.json
CHIP_FINAL_ODB ?= build/chip/final.odb
CHIP_FINAL_V ?= build/chip/final.v
CHIP_SPEF ?= build/chip/final.spef
CHIP_FINAL_GDS ?= build/chip/final.gds
CHIP_SIGNOFF_REPORT ?= build/signoff/serval_chip/report.json
CHECK_SDC_FILES ?= $(wildcard constraints/*.sdc)
OPENROAD ?= openroad

CHECKS := check-utilization check-line-clock check-power-pads check-flat-timing check-min-area check-signal-layers \
  latency latency-netlist xcheck bench
CHECKS_BAD := check-utilization-bad check-line-clock-bad check-clock-slew-bad check-power-pads-bad check-flat-timing-bad \
  check-flat-timing-unrouted-bad check-min-area-bad check-signal-layers-bad latency-bad xcheck-bad
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS_CHIP_SDC := constraints/serval_chip.common.sdc constraints/serval_chip.func.sdc constraints/serval_chip.shift.sdc \
  constraints/serval_func_crossings.sdc constraints/serval_shift_crossings.sdc
CHECKS_SPEFS = $(sort $(CORE_SPEF_SLOW) $(CORE_SPEF_TYP) $(CORE_SPEF_FAST))

# Write $@ from the md5 sums of the files given, keeping its date when they are unchanged
# A missing file is listed as such, so the check itself runs and fails with its own message.
checks_stamp = @mkdir -p $(dir $@) && \
  for file in $(1); do if [ -f $$file ]; then md5sum $$file; else echo "missing $$file"; fi; done > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Keep a failed check's report beside the target, so that the next run repeats the check
checks_keep_failed = { mv -f $@ $(@:.rpt=.failed.rpt) 2>/dev/null; exit 1; }

.PHONY: own-checks own-checks-bad checks-stamp-force $(filter-out latency xcheck bench,$(CHECKS)) $(CHECKS_BAD)

checks-stamp-force:

# Run every check and report each verdict
own-checks:
	@passed=0; failed=0; results=""; \
	for check in $(CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); results="$$results\n  PASS $$check"; \
	  else failed=$$((failed + 1)); results="$$results\n  FAIL $$check"; fi; \
	done; \
	echo -e "own-checks:$$results"; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that every check fails on its bad input
own-checks-bad:
	@passed=0; failed=0; results=""; \
	for check in $(CHECKS_BAD); do \
	  echo "own-checks-bad: $$check"; \
	  if $(CHECKS_MAKE) $$check; then passed=$$((passed + 1)); results="$$results\n  PASS $$check"; \
	  else failed=$$((failed + 1)); results="$$results\n  FAIL $$check"; fi; \
	done; \
	echo -e "own-checks-bad:$$results"; \
	echo "own-checks-bad: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Utilization of the final core
check-utilization: $(CHECKS_BUILD)/utilization.rpt

$(CHECKS_BUILD)/utilization.md5: checks-stamp-force
	$(call checks_stamp,checks/utilization.tcl $(CORE_FINAL_ODB))

$(CHECKS_BUILD)/utilization.rpt: $(CHECKS_BUILD)/utilization.md5
	@echo "check-utilization: $(CORE_FINAL_ODB)"
	@IN_ODB=$(CORE_FINAL_ODB) REPORT=$@ $(OPENROAD) -no_init -exit -threads 4 checks/utilization.tcl \
	  || $(checks_keep_failed)

# Line-clock insertion at every corner, from the core's pin and from the chip's pad
check-line-clock: $(CHECKS_BUILD)/line_clock.rpt

$(CHECKS_BUILD)/line_clock.md5: checks-stamp-force
	$(call checks_stamp,checks/line_clock.sh checks/line_clock.tcl checks/read_chip.tcl flow/platform.tcl \
	  $(CORE_FINAL_V) $(CHECKS_SPEFS) $(CORE_CHECK_SDC) constraints/serval_core.common.sdc \
	  $(CHIP_FINAL_V) $(CHIP_SPEF) $(CHECKS_CHIP_SDC) $(CHECK_SDC_FILES))

$(CHECKS_BUILD)/line_clock.rpt: $(CHECKS_BUILD)/line_clock.md5
	@CHECKS_BUILD=$(CHECKS_BUILD) REPORT=$@ SDC_FILES="$(CHECK_SDC_FILES)" \
	  CORE_NETLIST=$(CORE_FINAL_V) CORE_SDC=$(CORE_CHECK_SDC) CORE_SPEF=$(CORE_SPEF) \
	  CORE_SPEF_SLOW=$(CORE_SPEF_SLOW) CORE_SPEF_TYP=$(CORE_SPEF_TYP) CORE_SPEF_FAST=$(CORE_SPEF_FAST) \
	  CHIP_NETLIST=$(CHIP_FINAL_V) CHIP_SPEF=$(CHIP_SPEF) bash checks/line_clock.sh

# Supply pads and core ring at the workload's power
check-power-pads: $(CHECKS_BUILD)/power_pads.rpt

$(CHECKS_BUILD)/power_pads.md5: checks-stamp-force
	$(call checks_stamp,checks/power_pads.tcl flow/platform.tcl flow/pad_order.tcl $(CHIP_FINAL_ODB) \
	  $(CORE_SIGNOFF_REPORT) $(wildcard $(CHIP_SIGNOFF_REPORT)))

$(CHECKS_BUILD)/power_pads.rpt: $(CHECKS_BUILD)/power_pads.md5
	@echo "check-power-pads: $(CHIP_FINAL_ODB) at the power of $(CORE_SIGNOFF_REPORT)"
	@CHIP_ODB=$(CHIP_FINAL_ODB) CORE_REPORT=$(CORE_SIGNOFF_REPORT) CHIP_REPORT=$(CHIP_SIGNOFF_REPORT) REPORT=$@ \
	  $(OPENROAD) -no_init -exit checks/power_pads.tcl || $(checks_keep_failed)

# Flat timing of the chip in both modes at the slow and fast corners
check-flat-timing: $(CHECKS_BUILD)/flat_timing.rpt

$(CHECKS_BUILD)/flat_timing.md5: checks-stamp-force
	$(call checks_stamp,checks/flat_timing.sh checks/flat_timing.tcl checks/read_chip.tcl flow/platform.tcl \
	  $(CORE_FINAL_V) $(CHECKS_SPEFS) $(CHIP_FINAL_V) $(CHIP_SPEF) $(CHECKS_CHIP_SDC))

$(CHECKS_BUILD)/flat_timing.rpt: $(CHECKS_BUILD)/flat_timing.md5
	@CHECKS_BUILD=$(CHECKS_BUILD) REPORT=$@ CORE_NETLIST=$(CORE_FINAL_V) CORE_SPEF=$(CORE_SPEF) \
	  CORE_SPEF_SLOW=$(CORE_SPEF_SLOW) CORE_SPEF_FAST=$(CORE_SPEF_FAST) \
	  CHIP_NETLIST=$(CHIP_FINAL_V) CHIP_SPEF=$(CHIP_SPEF) bash checks/flat_timing.sh

# Minimum metal area in the chip's GDS
# This stands in for sign-off's M2.d to M5.d items at the chip, which mark shapes that the merged
# layout does not hold (a pending row of earlier runs; doc/checks.rst).
check-min-area: $(CHECKS_BUILD)/min_area.rpt

$(CHECKS_BUILD)/min_area.md5: checks-stamp-force
	$(call checks_stamp,checks/min_area.py $(CHIP_FINAL_GDS))

$(CHECKS_BUILD)/min_area.rpt: $(CHECKS_BUILD)/min_area.md5
	@GDS=$(CHIP_FINAL_GDS) TOP=serval_chip REPORT=$@ klayout -zz -r checks/min_area.py || $(checks_keep_failed)

# Signal wires of the routed chip on Metal1 to Metal5
# The chip's limit allows TopMetal2 for the bond pads' ports, so sign-off's routing group no longer
# holds the chip's own signal wiring to Metal5.
check-signal-layers: $(CHECKS_BUILD)/signal_layers.rpt

$(CHECKS_BUILD)/signal_layers.md5: checks-stamp-force
	$(call checks_stamp,checks/signal_layers.tcl $(CHIP_FINAL_ODB))

$(CHECKS_BUILD)/signal_layers.rpt: $(CHECKS_BUILD)/signal_layers.md5
	@CHIP_ODB=$(CHIP_FINAL_ODB) REPORT=$@ $(OPENROAD) -no_init -exit checks/signal_layers.tcl || $(checks_keep_failed)

# Bad inputs
CHECKS_BAD_DIR := $(CHECKS_BUILD)/bad

$(CHECKS_BAD_DIR)/thin_core.md5: checks-stamp-force
	$(call checks_stamp,checks/thin_core.tcl $(CORE_FINAL_ODB))

$(CHECKS_BAD_DIR)/thin_core.odb: $(CHECKS_BAD_DIR)/thin_core.md5
	@IN_ODB=$(CORE_FINAL_ODB) OUT_ODB=$@ $(OPENROAD) -no_init -exit checks/thin_core.tcl || { rm -f $@; exit 1; }

$(CHECKS_BAD_DIR)/raised_wire.md5: checks-stamp-force
	$(call checks_stamp,checks/raise_wire.tcl $(CHIP_FINAL_ODB))

$(CHECKS_BAD_DIR)/raised_wire.odb: $(CHECKS_BAD_DIR)/raised_wire.md5
	@IN_ODB=$(CHIP_FINAL_ODB) OUT_ODB=$@ $(OPENROAD) -no_init -exit checks/raise_wire.tcl || { rm -f $@; exit 1; }

$(CHECKS_BAD_DIR)/slow_line_clock.md5: checks-stamp-force
	$(call checks_stamp,checks/bad_input.sh $(CORE_SPEF_SLOW))

$(CHECKS_BAD_DIR)/slow_line_clock.spef: $(CHECKS_BAD_DIR)/slow_line_clock.md5
	@bash checks/bad_input.sh slow-line-clock $@ $(CORE_SPEF_SLOW) || { rm -f $@; exit 1; }

$(CHECKS_BAD_DIR)/heavy_chip_net.md5: checks-stamp-force
	$(call checks_stamp,checks/bad_input.sh $(CHIP_SPEF))

$(CHECKS_BAD_DIR)/heavy_chip_net.spef: $(CHECKS_BAD_DIR)/heavy_chip_net.md5
	@bash checks/bad_input.sh heavy-chip-net $@ $(CHIP_SPEF) || { rm -f $@; exit 1; }

# Run a check on a bad input and pass only when it fails with the expected verdict
# Arguments: the target's name, the log, the verdict's pattern, the command.
checks_expect_failure = @mkdir -p $(CHECKS_BAD_DIR) && echo "$(1): running the check on its bad input" && \
  if $(4) > $(2) 2>&1; then echo "$(1): FAIL, the check passed on its bad input, see $(2)"; exit 1; fi && \
  if ! grep -E '$(strip $(3))' $(2); then echo "$(1): FAIL, the check failed for another reason, see $(2)"; exit 1; fi && \
  echo "$(1): PASS, the check failed as it must"

check-utilization-bad: $(CHECKS_BAD_DIR)/thin_core.odb
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/utilization.log,^utilization: FAIL [0-9.]+% of the core, \
	  IN_ODB=$< REPORT=$(CHECKS_BAD_DIR)/utilization.rpt $(OPENROAD) -no_init -exit -threads 4 checks/utilization.tcl)

check-line-clock-bad: $(CHECKS_BAD_DIR)/slow_line_clock.spef
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/line_clock.log,^FAIL line_clock core slow: insertion, \
	  CHECKS_BUILD=$(CHECKS_BAD_DIR) LEVELS=core CORNERS=slow SDC_FILES="$(CHECK_SDC_FILES)" \
	  CORE_NETLIST=$(CORE_FINAL_V) CORE_SDC=$(CORE_CHECK_SDC) CORE_SPEF=$< CORE_SPEF_SLOW=$< \
	  bash checks/line_clock.sh)

check-clock-slew-bad:
	@bash checks/bad_input.sh clock-slew-sdc $(CHECKS_BAD_DIR)/sdc
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/clock_slew.log,^FAIL clock_path_slew: set_max_transition -clock_path is set, \
	  CHECKS_BUILD=$(CHECKS_BAD_DIR) SDC_FILES="$(CHECKS_BAD_DIR)/sdc/*.sdc" bash checks/line_clock.sh)

check-power-pads-bad:
	@bash checks/bad_input.sh heavy-power $(CHECKS_BAD_DIR)/heavy_power.json
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/power_pads.log,^power_pads: FAIL supply pads, \
	  CHIP_ODB=$(CHIP_FINAL_ODB) CORE_REPORT=$(CHECKS_BAD_DIR)/heavy_power.json CHIP_REPORT=$(CHIP_SIGNOFF_REPORT) \
	  REPORT=$(CHECKS_BAD_DIR)/power_pads.rpt $(OPENROAD) -no_init -exit checks/power_pads.tcl)

check-flat-timing-bad: $(CHECKS_BAD_DIR)/heavy_chip_net.spef
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/flat_timing.log,^FAIL flat_timing func slow setup: worst slack -[0-9.]+ ns at u_core/g_rx\[0\], \
	  CHECKS_BUILD=$(CHECKS_BAD_DIR) MODES=func CORNERS=slow CORE_NETLIST=$(CORE_FINAL_V) CORE_SPEF=$(CORE_SPEF_SLOW) \
	  CHIP_NETLIST=$(CHIP_FINAL_V) CHIP_SPEF=$< bash checks/flat_timing.sh)

check-min-area-bad:
	@bash checks/bad_input.sh small-metal $(CHECKS_BAD_DIR)/small_metal.gds
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/min_area.log,^min_area: FAIL Metal2: 1 polygons under 0.144, \
	  GDS=$(CHECKS_BAD_DIR)/small_metal.gds REPORT=$(CHECKS_BAD_DIR)/min_area.rpt klayout -zz -r checks/min_area.py)

check-flat-timing-unrouted-bad:
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/flat_timing_unrouted.log,^FAIL flat_timing func slow: chip parasitics .* are missing, \
	  CHECKS_BUILD=$(CHECKS_BAD_DIR) MODES=func CORNERS=slow CORE_NETLIST=$(CORE_FINAL_V) CORE_SPEF=$(CORE_SPEF_SLOW) \
	  CHIP_NETLIST=$(CHIP_FINAL_V) CHIP_SPEF=$(CHECKS_BAD_DIR)/no_such.spef bash checks/flat_timing.sh)

check-signal-layers-bad: $(CHECKS_BAD_DIR)/raised_wire.odb
	$(call checks_expect_failure,$@,$(CHECKS_BAD_DIR)/signal_layers.log,^signal_layers: FAIL 1 signal shape of 1 net above Metal5, \
	  CHIP_ODB=$< REPORT=$(CHECKS_BAD_DIR)/signal_layers.rpt $(OPENROAD) -no_init -exit checks/signal_layers.tcl)
