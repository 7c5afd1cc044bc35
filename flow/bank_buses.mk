# Bank bus section of the core floorplan document

BANK_BUSES_DIR ?= build/bank_buses
BANK_BUSES_ODB ?= $(CORE_BUILD)/final.odb
BANK_BUSES_SIGNOFF ?= build/signoff/serval_core/parasitics
BANK_BUSES_RUN ?=
LATENCY_BUILD ?= build/sim

# Take each corner's SPEF from sign-off, or else from the flow's extraction at the end of the route
bank_buses_spef = $(or $(wildcard $(BANK_BUSES_SIGNOFF)/$(2).spef),$(CORE_BUILD)/route/reports/final_$(1).spef)

bank_buses_timing = @echo "core-bank-buses: $(1) corner -> $(BANK_BUSES_DIR)/$(1).log" && set -o pipefail && \
  CORNER=$(1) IN_ODB=$(BANK_BUSES_ODB) SDC=$(CORE_FUNC_SDC) SPEF=$(call bank_buses_spef,$(1),$(2)) \
  SEGMENTS=$(BANK_BUSES_DIR)/segments.tcl OUT_TSV=$(BANK_BUSES_DIR)/slack_$(1).tsv \
  $(OPENROAD) -no_init -no_splash -exit flow/bank_buses.tcl 2>&1 | tee $(BANK_BUSES_DIR)/$(1).log | \
  grep -E '^bank_buses: (\S+ corner|wrote)|ERROR'

.PHONY: core-bank-buses

# Trace and time every bank bus of the routed core and write the section into doc/floorplan.rst
# The latency figures come from the runs of make latency and make latency-netlist.
core-bank-buses:
	@test -n "$(BANK_BUSES_RUN)" || { echo "core-bank-buses: set BANK_BUSES_RUN to the run that built $(BANK_BUSES_ODB)"; exit 1; }
	@mkdir -p $(BANK_BUSES_DIR) && rm -f $(BANK_BUSES_DIR)/*.tsv $(BANK_BUSES_DIR)/segments.tcl
	@echo "core-bank-buses: tracing $(BANK_BUSES_ODB) -> $(BANK_BUSES_DIR)/trace.log"
	@set -o pipefail && $(OPENROAD) -python -no_splash flow/bank_buses.py $(BANK_BUSES_ODB) $(BANK_BUSES_DIR) 2>&1 | \
	  tee $(BANK_BUSES_DIR)/trace.log | grep -E '^bank_buses|ERROR'
	$(call bank_buses_timing,slow,slow_1p08V_125C)
	$(call bank_buses_timing,fast,fast_1p32V_m40C)
	@python3 flow/bank_buses_note.py $(BANK_BUSES_DIR) $(BANK_BUSES_RUN) $(LATENCY_BUILD)/latency \
	  $(LATENCY_BUILD)/latency_netlist doc/floorplan.rst $(call bank_buses_spef,slow,slow_1p08V_125C)
