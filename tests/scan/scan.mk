# Scan shift check

CORE_FINAL_V ?= build/core/final.v
SCAN_SIM_BUILD ?= build/scan_sim
SCAN_SIM_NETLIST ?= $(CORE_FINAL_V)
SCAN_SIM_SOURCES := tests/scan/run.sh tests/scan/trace_chains.tcl tests/scan/scan_shift_tb.sv \
  tests/scan/sg13g2_slgcp_1.sv flow/platform.tcl
SCAN_SIM_BAD_SOURCES := tests/scan/bad.sh tests/scan/bad_netlist.tcl

.PHONY: scan-sim scan-sim-bad scan-sim-force

scan-sim-force:

# Shift every chain of the final netlist and compare what comes out
# The netlist is read but not made here, so that this check never starts the core flow.
scan-sim: $(SCAN_SIM_BUILD)/pass.md5

$(SCAN_SIM_BUILD)/inputs.md5: scan-sim-force
	$(call core_stamp,$(SCAN_SIM_SOURCES) $(SCAN_SIM_NETLIST))

$(SCAN_SIM_BUILD)/pass.md5: $(SCAN_SIM_BUILD)/inputs.md5
	@rm -f $@
	SCAN_SIM_BUILD=$(SCAN_SIM_BUILD) bash tests/scan/run.sh $(SCAN_SIM_NETLIST)
	@cp $< $@

# Break one chain of the netlist in three ways and require the check to fail on each
scan-sim-bad: $(SCAN_SIM_BUILD)/bad/pass.md5

$(SCAN_SIM_BUILD)/bad/inputs.md5: scan-sim-force
	$(call core_stamp,$(SCAN_SIM_SOURCES) $(SCAN_SIM_BAD_SOURCES) $(SCAN_SIM_NETLIST))

$(SCAN_SIM_BUILD)/bad/pass.md5: $(SCAN_SIM_BUILD)/bad/inputs.md5
	@rm -f $@
	SCAN_SIM_BUILD=$(SCAN_SIM_BUILD)/bad bash tests/scan/bad.sh $(SCAN_SIM_NETLIST)
	@cp $< $@
