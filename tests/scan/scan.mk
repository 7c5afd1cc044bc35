# Scan shift check

SCAN_SIM_BUILD ?= build/scan_sim
SCAN_SIM_ODB ?= build/core/detail_place.odb
SCAN_SIM_NETLIST ?= $(SCAN_SIM_BUILD)/serval_core.v
SCAN_SIM_CHAINS ?= build/core/scan/chains.txt

.PHONY: scan-sim scan-sim-force

scan-sim-force:

# Shift every chain of the netlist and compare what comes out
scan-sim: $(SCAN_SIM_NETLIST)
	SCAN_SIM_BUILD=$(SCAN_SIM_BUILD) bash tests/scan/run.sh $(SCAN_SIM_NETLIST) $(SCAN_SIM_CHAINS)

# Write the netlist from the scan-stitched database on every run
# The database is read but not made here, so that this check never starts the core flow.
$(SCAN_SIM_BUILD)/serval_core.v: scan-sim-force
	@test -s $(SCAN_SIM_ODB) || { echo "scan-sim: $(SCAN_SIM_ODB) is missing"; exit 1; }
	@mkdir -p $(dir $@)
	IN_ODB=$(SCAN_SIM_ODB) OUT_NETLIST=$@ openroad -no_init -exit -threads 3 tests/scan/write_netlist.tcl > $(SCAN_SIM_BUILD)/write_netlist.log 2>&1 || \
	  { tail -5 $(SCAN_SIM_BUILD)/write_netlist.log; rm -f $@; exit 1; }
