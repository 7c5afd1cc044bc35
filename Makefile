# Serval-CSW build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all lint bench latency xcheck xcheck-bad function early-core early-chip floorplan-check ci signoff signoff-core signoff-chip release

CI_FUNCTION ?= lock,design,bench,coverage,mutants

all: core-place chip-floorplan

include flow/core.mk
include flow/chip.mk
include flow/route.mk
-include formal/model.mk
include formal/spi.mk
include tests/scan/scan.mk
include tests/latency/latency.mk
include tests/gatesim/gatesim.mk
include checks/checks.mk
include flow/bank_buses.mk
include flow/handoff.mk

# Lint the RTL of both levels
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-EOFNEWLINE --top-module serval_chip flow/lint.vlt \
	  -DFUNCTIONAL $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(foreach size,1024x64 256x48 256x32 1024x32 1024x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
	  $(sort $(wildcard rtl/*.sv))

# Run every testbench run on the RTL
bench:
	bash tests/run_bench.sh

# Measure bank read and write latency under a sustained workload
latency:
	bash tests/latency/run.sh

# Check that no control output is unknown after reset
xcheck:
	bash tests/xcheck/run_xcheck.sh

# Show that the four-state check fails on RTL with a lost reset
xcheck-bad:
	bash tests/xcheck/bad.sh

# Sign-off function checks on both levels
function:
	signoff run signoff/serval_core.toml --only lock,design,bench
	signoff run signoff/serval_chip.toml --only lock,design,bench

# Continuous integration: function checks, the core through global placement, early sign-off
CI_STEPS := ci-core-function ci-chip-function ci-core-gpl ci-core-early ci-chip-early ci-floorplan ci-chip-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-core-function:
	signoff run signoff/serval_core.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/ci_core_function

ci-chip-function:
	signoff run signoff/serval_chip.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci_chip_function

ci-core-gpl: core-gpl

ci-core-early: core-gpl
	signoff run signoff/serval_core.toml --early $(CORE_BUILD)/global_place.odb -j 4 --out build/signoff/ci_core_early

ci-chip-early: chip-synth
	signoff run signoff/serval_chip.toml --early $(CHIP_NETLIST) -j 4 --out build/signoff/ci_chip_early

ci-floorplan: core-check

ci-chip-floorplan: core-floorplan chip-floorplan

# Sign-off: both levels from the RTL to GDS, the sign-off command at each, then the own checks
# Every step runs even when one before it misses, so that one run shows every miss; the target
# fails at the end if any step failed. A run of the sign-off command ends OPEN (exit 0) when all
# that failed is on the pending list. The chip's build runs beside the partition's sign-off run;
# the chip's sign-off run waits for the partition's, for two reasons. Its levels check reads the
# partition's verdict when the run ends, and the chip's run is the shorter. And the two do not fit
# in memory together: run side by side in clean-6, the chip's run was killed for want of memory
# at 22 GB, beside the partition's run at about 20 GB and scratch runs on the same 47 GB.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS ?= build/signoff/steps
SIGNOFF_STEPS := core-final signoff-core chip-final chip-gds chip-pads chip-picture signoff-chip own-checks scan-sim

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.result; \
	run_steps() { \
	  for step in "$$@"; do \
	    echo "signoff: $$step -> $(SIGNOFF_LOGS)/$$step.log ($$(date -u +%H:%M))"; \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	    echo "$$verdict" > $(SIGNOFF_LOGS)/$$step.result; \
	    echo "signoff: $$step $$verdict ($$(date -u +%H:%M))"; \
	  done; \
	}; \
	run_steps core-final; \
	run_steps signoff-core & \
	run_steps chip-final chip-gds chip-pads chip-picture & \
	wait; \
	run_steps signoff-chip own-checks scan-sim; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.result 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-core: core-final
	signoff run signoff/serval_core.toml -j $(SIGNOFF_JOBS)

signoff-chip: chip-final chip-gds
	signoff run signoff/serval_chip.toml -j $(SIGNOFF_JOBS)

# Release bars: sign-off with --release at the partition, then at the chip, on the build as it
# stands (run after make signoff). Each run has its own folder, and the chip's waits for the
# partition's, since the chip's run alone needs most of the machine's memory (43 GB seen in
# clean-7). At a release, sign-off leaves out the kit's extra drc rules on blocks of over 10,000
# cells, and nothing may be open: the chip's levels check fails unless the partition's run passed.
release:
	@mkdir -p $(SIGNOFF_LOGS); failed=0; \
	for level in core chip; do \
	  echo "release: serval_$$level -> $(SIGNOFF_LOGS)/release-$$level.log ($$(date -u +%H:%M))"; \
	  if signoff run signoff/serval_$$level.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/release_$$level \
	    > $(SIGNOFF_LOGS)/release-$$level.log 2>&1; then verdict=passed; else verdict=FAILED; failed=1; fi; \
	  echo "release: serval_$$level $$verdict ($$(date -u +%H:%M)): $$(tail -1 $(SIGNOFF_LOGS)/release-$$level.log)"; \
	done; \
	test $$failed -eq 0
